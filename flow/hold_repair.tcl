# eldfell-pce hold repair on the routed database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/clock_split.tcl
source [file dirname [info script]]/extract.tcl

read_db $build_dir/5_2_route.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics
set_cell_rules
set ::clock_tree_built 1
read_constraints func
free_scan_enable

# Time the routed block on extracted parasitics, in a session of its own (extract_apart)
# New nets get placement estimates until they are routed.
estimate_parasitics -placement
extract_apart $build_dir/5_2_route.odb $build_dir/reports/5_2_route.spef
report_corners "detailed routing"

# Registers at the far end of a long clock leaf
# The tree stage gives far registers a leaf of their own, yet in r15 one leaf still read 59
# to 74 ps of clock slew at SS on twelve registers after routing. In r13, before the tree
# stage split any, four delay-line registers hung 64 to 79 um of wire from their leaf and
# read 60.2 ps at TT against sign-off's 60 ps (64.9 ps at SS here). A register clock pin
# whose slew at SS exceeds this limit, in ps, gets a buffer of its own with the other such
# pins of its net. Spare flops (dont_touch) are left as they are.
set clock_slew_limit 58.0
set far {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[$inst isDoNotTouch] || ![string match {*DF*} [[$inst getMaster] getName]] || $net eq "NULL"} {
        continue
    }
    puts [format "Clock slew: %s %.1f ps at SS on %s" [get_full_name $pin] $slew [$net getName]]
    lappend far $pin
}
set far_groups [clock_pin_groups $far $clock_group_span]

# Repair only a block that misses its hold target or has far clock pins
# The block keeps 6 ps of hold at FF for flat timing at the chip. A run may raise the target
# (HOLD_TARGET in ps) to prove the repair and its route on a block that meets it.
set hold_target [expr {[info exists ::env(HOLD_TARGET)] ? double($::env(HOLD_TARGET)) : 6.0}]
set worst_hold [sta::worst_slack -min]
if {$worst_hold >= $hold_target && ![llength $far_groups]} {
    puts [format "Hold repair: worst hold %.1f ps at FF meets the target of %.1f ps and no register clock pin exceeds %.0f ps of slew, the block stays as routed" \
        $worst_hold $hold_target $clock_slew_limit]
} else {
    # Legalize the new cells among the locked ones
    # A buffer that the repair sets in a full row may find no site within the legalizer's
    # default reach (about 27 um); it may then go up to 60 um away.
    proc legalize_new_cells {} {
        if {[catch {detailed_placement} message]} {
            puts "Hold repair: legalization failed ($message), trying again with up to 60 um of displacement"
            detailed_placement -max_displacement 60
        }
        check_placement
        global_connect
    }

    # Route the edit, then time the block on the extraction of its routed database
    # New nets get placement estimates until they are routed, and the routed SPEF of an
    # older block gives a moved pin's net the wire of its old pins, so each edit is routed
    # and extracted before the next is judged.
    proc route_and_time {before name title} {
        global build_dir
        eco_route $before $build_dir/reports/${name}_drc.rpt
        write_db $build_dir/$name.odb
        extract_apart $build_dir/$name.odb $build_dir/reports/$name.spef
        report_corners $title
    }

    # A buffer for each group of far clock pins
    if {[llength $far_groups]} {
        set locked [lock_placed]
        set before [eco_open]
        split_clock_pins $far_groups clock_split
        legalize_new_cells
        unlock $locked
        route_and_time $before 5_3_split "clock split, routed"
        set worst_hold [sta::worst_slack -min]
    }

    # Repair hold at the fast corner to its margin
    # Flat timing at the chip reads hold inside a block a few ps worse than the block alone,
    # so the margin is kept well above zero. Setup at the slow corner keeps its own margin.
    if {$worst_hold < $hold_target} {
        puts [format "Hold repair: worst hold %.1f ps at FF misses the target of %.1f ps" $worst_hold $hold_target]
        set locked [lock_placed]
        set before [eco_open]
        repair_timing -hold -hold_margin [expr {max($hold_repair_margin, $hold_target + 4)}] \
            -setup_margin $hold_repair_setup_margin
        legalize_new_cells
        unlock $locked
        route_and_time $before 5_3_hold "hold repair, routed"
    }
}

check_supplies
write_db $build_dir/5_3_hold.odb
