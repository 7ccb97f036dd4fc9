# eldfell-pce placement

source [file dirname [info script]]/common.tcl

read_db $build_dir/3_3_spares.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics
set_cell_rules
read_constraints func
free_scan_enable

set block [ord::get_db_block]
set fast_cells [get_lib_cells *_ASAP7_75t_$vt_fast]

# Give every tied pin a tie cell of its own beside it
# Synthesis ties pins all over the block to one tie cell, and repair_design leaves tie
# nets alone, so their slew would be several nanoseconds.
foreach {tie pin} {TIELOx1 L TIEHIx1 H} {
    set tie_cell [lindex [get_lib_cells ${tie}_ASAP7_75t_$vt_main] 0]
    set library [get_name [get_property $tie_cell library]]
    repair_tie_fanout -separation 0.5 $library/${tie}_ASAP7_75t_$vt_main/$pin
}

# Buffer the ports
set_dont_use $fast_cells
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$vt_main
estimate_parasitics -placement

# Repair slew, capacitance and fanout in the main Vt
repair_design

# Repair setup with both Vts
unset_dont_use $fast_cells
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $placed_utilization_limit}]

# Hold the fast Vt to its plan
limit_fast_vt

# Legalize
set_dont_use $fast_cells
detailed_placement -max_displacement {60 60}
check_placement
global_connect

check_macros
check_supplies
check_constrained
report_corners "placement"

write_db $build_dir/3_4_place.odb
