# eldfell-pce hold repair on the routed database

source [file dirname [info script]]/common.tcl

read_db $build_dir/5_2_route.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics
set_cell_rules
set ::clock_tree_built 1
read_constraints func
free_scan_enable

# Time the routed block on extracted parasitics
# Extraction drops the router's patches from the wires it reads, and a detailed route on
# such wires ended with 594,000 violations (run r10), so it runs in a session of its own.
# New nets get placement estimates until they are routed.
set spef $build_dir/reports/5_2_route.spef
exec env EXTRACT_DB=$build_dir/5_2_route.odb EXTRACT_SPEF=$spef \
    openroad -no_init -threads [ord::thread_count] -exit $project_root/flow/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}
report_corners "detailed routing"

# Repair only a block that misses its hold target
# The block keeps 6 ps of hold at FF for flat timing at the chip. In run r11 the detailed
# route after a repair stopped twice at pins without an access point and ran longer than
# the first route, so a block that meets the target is left as routed.
set hold_target 6.0
set worst_hold [sta::worst_slack -min]
if {$worst_hold >= $hold_target} {
    puts [format "Hold repair: worst hold %.1f ps at FF meets the target of %.1f ps, the block stays as routed" \
        $worst_hold $hold_target]
} else {
    puts [format "Hold repair: worst hold %.1f ps at FF misses the target of %.1f ps" $worst_hold $hold_target]

    # Lock every placed cell, so that only the new buffers move
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Note the pins of every signal net
    set before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        }
    }

    # Repair hold at the fast corner to its margin
    # Flat timing at the chip reads hold inside a block a few ps worse than the block alone,
    # so the margin is kept well above zero. Setup at the slow corner keeps its own margin.
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_repair_margin -setup_margin $hold_repair_setup_margin
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    # Clear the wires of every net whose pins changed
    # The router keeps a net's old wires, which would leave a cut net dangling at the removed pin.
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    puts "Hold repair: $changed nets to route again"
    global_route -end_incremental

    # Route what changed
    # On a routed block the router can stop at a pin without an access point (DRT-1231) on a
    # net that no edit touched. That net's wires are destroyed and the route runs again.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $build_dir/reports/5_3_hold_drc.rpt -droute_end_iter 64 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt == 5 || ![regexp {Pin (\S+)/(\w+) does not have access point} $log -> inst_name pin_name]} {
            utl::error FLW 71 "detailed routing after hold repair failed: $message"
        }
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        puts "Hold repair: routing [$net getName] again after DRT-1231 on $inst_name/$pin_name"
        odb::dbWire_destroy [$net getWire]
    }
    set violations [detailed_route_num_drvs]
    if {$violations} {
        utl::warn FLW 72 "$violations routing violations remain after hold repair"
    }
}

check_supplies
write_db $build_dir/5_3_hold.odb
