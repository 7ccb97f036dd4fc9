# eldfell-pce final database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl

read_db $build_dir/5_4_vt.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics
set ::clock_tree_built 1
read_constraints func

# Open the clock buffer rows for fill
# Their blockages kept logic out until the tree stage placed the buffers. Left unfilled,
# a row's gap parts the buffer's n-well from the tap's (run r12).
set block [ord::get_db_block]
foreach row [$block getRows] {
    if {![string match memory_clock_row_* [$row getName]]} {
        continue
    }
    set row_box [$row getBBox]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] == [$row_box yMin] && [$box yMax] == [$row_box yMax]} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

# Fill every row and connect the fill's supplies
set fillers {}
foreach vt [list $vt_main $vt_fast $vt_slow] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement
check_macros
check_supplies

# Write the final views and time them at both corners on extracted parasitics
write_and_extract $build_dir "final" -power_netlist
