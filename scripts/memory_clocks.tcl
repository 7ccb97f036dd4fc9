# Memory clock report

# Usage: openroad -no_init -exit scripts/memory_clocks.tcl, with DB and SPEF set to a routed
# database and its extracted parasitics. FLOW_BUILD must be set as for the flow stages.

source [file dirname [info script]]/../flow/common.tcl

read_db $::env(DB)
source $platform_dir/liberty_suppressions.tcl
read_corners
foreach scene {slow fast} {
    read_spef -corner $scene $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report each memory's clock buffer, clock pins and paths
foreach inst [lsort [lmap item [$block getInsts] {expr {[[$item getMaster] getName] eq $macro_master ? [$item getName] : [continue]}}]] {
    set memory [$block findInst $inst]
    set net [[$memory findITerm rclk] getNet]
    set driver [[$net getFirstOutput] getInst]
    set driver_box [$driver getBBox]
    set pin_box [[$memory findITerm rclk] getBBox]
    set distance [expr {double(abs([$driver_box xMax] - [$pin_box xMin]) + abs([$driver_box yMax] - [$pin_box yMin])) / $dbu}]
    puts [format "Memory %s: clock buffer %s at %.3f %.3f um, %.2f um from the clock pins" $inst [$driver getName] \
        [expr {double([$driver_box xMin]) / $dbu}] [expr {double([$driver_box yMin]) / $dbu}] $distance]
    foreach pin {rclk wclk} {
        set sta_pin [get_pins $inst/$pin]
        # Read the late values at SS and the early ones at FF
        foreach {corner edge} {SS max FF min} {
            set slew [get_property $sta_pin slew_${edge}_rise]
            set arrival [get_property $sta_pin arrival_${edge}_rise]
            puts [format "  %s at %s: slew %.1f ps, latency %.1f ps" $pin $corner $slew $arrival]
        }
    }
    set setup [get_property [lindex [find_timing_paths -through [get_pins $inst/*] -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through [get_pins $inst/*] -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
    puts [format "  worst path through the memory: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
}
