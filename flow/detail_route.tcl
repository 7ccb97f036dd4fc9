# eldfell-pce detailed routing

source [file dirname [info script]]/common.tcl

read_db $build_dir/5_1_global_route.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics

# Route on the signal layers that set_parasitics sets; the M7 obstructions keep the
# reserved stripes free
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [detailed_route_num_drvs]
if {$violations} {
    utl::warn FLW 61 "$violations routing violations remain"
}
write_db $build_dir/5_2_route.odb
