# eldfell-pce hand-off views

source [file dirname [info script]]/common.tcl

read_db $build_dir/6_final.odb
source $platform_dir/liberty_suppressions.tcl

# Abstract
write_abstract_lef -bloat_occupied_layers $build_dir/views/eldfell_pce.lef

# Timing models, one session per corner
# With both corners loaded, every view would get the slow clock-to-output.
set scene $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF} $scene]
define_corners $scene
foreach file [corner_libraries $kit_corner] {
    read_liberty -corner $scene $file
}
read_liberty -corner $scene $macro_lib
set_parasitics
read_spef -corner $scene $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints func
write_timing_model -scene $scene $build_dir/views/eldfell_pce_$scene.lib
