# eldfell-pce global placement

source [file dirname [info script]]/common.tcl

read_db $build_dir/2_3_pdn.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics
set_cell_rules
read_constraints func

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Start from the main Vt everywhere
# Synthesis picks SLVT freely; the placement stage spends the SLVT share on critical paths.
set reset 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub "_ASAP7_75t_${vt_fast}\$" $name "_ASAP7_75t_$vt_main" main] && ![[$inst getMaster] isBlock]} {
        replace_cell [$inst getName] $main
        incr reset
    }
}
puts "Vt: $reset cells moved to $vt_main"

# Set the density from the free core area
set free [expr {double([[$block getCoreArea] area])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set free [expr {$free - [[$inst getBBox] getDX] * double([[$inst getBBox] getDY])}]
    }
}
foreach blockage [$block getBlockages] {
    set free [expr {$free - [[$blockage getBBox] getDX] * double([[$blockage getBBox] getDY])}]
}
set movable 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set movable [expr {$movable + [$master getWidth] * double([$master getHeight])}]
    }
}
set density [expr {min(0.95, $movable / $free + $place_density_margin)}]
puts [format "Placement: cells fill %.1f%% of the free core, target density %.2f" [expr {100 * $movable / $free}] $density]

# Place, timing driven
global_placement -timing_driven -density $density

# Connect the supplies of the buffers that timing-driven placement keeps
global_connect

# Legalize
# Global placement leaves some cells in the pin channels; the chains are then stitched on
# legal locations.
detailed_placement -max_displacement {60 60}
check_placement

report_corners "global placement"
write_db $build_dir/3_1_global_place.odb
