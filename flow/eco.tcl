# eldfell-pce ECO on the routed database

source [file dirname [info script]]/common.tcl

read_db $build_dir/6_final.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics
set_cell_rules
set ::clock_tree_built 1
read_constraints func
foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/6_final.spef
}
report_corners "before the ECO"

# Open the routed database for edits
remove_fillers
global_route -start_incremental

# Lock the placed cells, so that only new and resized cells move
# An edit script sets a resized cell back to PLACED.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Apply the edits of each ECO script in eco/, in name order
foreach script [lsort [glob -nocomplain $project_root/eco/*.tcl]] {
    puts "ECO: [file tail $script]"
    source $script
}

# Legalize what moved, then route what changed
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

# Route what changed
# On a routed block the router can stop at a pin without an access point (DRT-1231) on a
# net that no edit touched. That net's wires are destroyed and the route runs again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt == 5 || ![regexp {Pin (\S+)/(\w+) does not have access point} $log -> inst_name pin_name]} {
        utl::error FLW 70 "detailed routing of the ECO failed: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "ECO: rerouting [$net getName] after DRT-1231 on $inst_name/$pin_name"
    odb::dbWire_destroy [$net getWire]
}

set fillers {}
foreach vt [list $vt_main $vt_fast] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement
check_supplies

file mkdir $build_dir/eco
write_db $build_dir/eco/6_final.odb
write_def $build_dir/eco/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/eco/6_final.v
