# eldfell-pce parasitic extraction

# Extract with the platform's rules and write the SPEF
proc extract_spef {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

# Write a finished block into a folder and time it on its own extraction
# The database, DEF and netlists are written ahead of extraction, which drops the router's
# patches. Only the final stage writes the netlist with supplies.
proc write_and_extract {folder title args} {
    write_db $folder/6_final.odb
    write_def $folder/6_final.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/6_final.v
    if {"-power_netlist" in $args} {
        write_verilog -include_pwr_gnd $folder/6_final_power.v
    }

    extract_spef $folder/6_final.spef
    read_corner_spefs $folder/6_final.spef
    report_corners $title
}

# Read one SPEF at both corners
proc read_corner_spefs {spef} {
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
}

# Extract a database in a session of its own and time this session on it
# Extraction drops the router's patches from the wires it reads, and a detailed route on
# such wires ended with 594,000 violations (run r10), so a stage that routes again after
# timing extracts its written database in another session.
proc extract_apart {db spef} {
    global project_root
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef \
        openroad -no_init -threads [ord::thread_count] -exit $project_root/flow/extract.tcl >@ stdout 2>@ stderr
    read_corner_spefs $spef
}

# Extract EXTRACT_DB into EXTRACT_SPEF when run on its own
# The hold stage runs extraction in a session of its own, and the final and ECO stages
# source this file for the procedures alone.
if {[info exists ::env(EXTRACT_DB)]} {
    source [file dirname [info script]]/common.tcl
    read_db $::env(EXTRACT_DB)
    extract_spef $::env(EXTRACT_SPEF)
}
