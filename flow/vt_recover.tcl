# eldfell-pce threshold-voltage recovery on the routed database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl

read_db $build_dir/5_3_hold.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics
set ::clock_tree_built 1
read_constraints func
free_scan_enable

# Time the routed block on its own extraction
# The repairs before routing spend the fast Vt on slack that placement and global routing
# estimate; in r15, 1,048 fast cells reached the routed block, which then had 29.6 ps of
# setup slack, and they took 0.014 of the 0.073 mW of cell leakage at TT. On the routed
# block the slack is the extracted one, so a swap is judged on what sign-off will read.
# The fast and main cells of a kind share their outline and pins and differ only in the
# implant layers, so a swap needs no placement and no routing.
extract_apart $build_dir/5_3_hold.odb $build_dir/reports/5_3_hold.spef
report_corners "hold stage, extracted"

# Setup slack at SS and hold slack at FF through a cell, in ps
# The slack of a pin is that of the worst path through it, so the cell's pins give every
# path that a swap slows, up to a flop's setup and hold at its data pins.
proc cell_slack {name} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

# Time the whole block again
# The timer's incremental worst slack read -388 ps after three swaps on r15's block where a
# full update read +29.6 ps, so each round ends with a full update.
proc retime {} {
    sta::delays_invalid
    return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Cells that may change Vt
# Fill, taps and decaps (which have no timing view), the memories, the spares and the
# revision ties (dont_touch) keep theirs, and so does every cell that drives a clock net:
# the tree's buffers, inverters and gates, so that the tree's arrivals do not move. Flops
# are data to this stage: their clock pins keep their nets, and their setup and hold at
# the data pins are among the slacks that it judges.
proc swappable_cells {vt} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock] || [$inst isDoNotTouch]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
            || ![string match "*_ASAP7_75t_$vt" [$master getName]]} {
            continue
        }
        set drives_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend cells [list [$inst getName] [$master getName]]
        }
    }
    return $cells
}

proc count_vt {vt} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "*_ASAP7_75t_$vt" [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Cells that drive a pin over its slew or capacitance limit
# A slow cell drives less current, and in r20 two RVT AOI21 cells left their loads at 325 ps
# of slew at SS against the kit's 320 ps.
proc limit_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set iterm [sta::sta_to_db_pin $driver]
            if {$iterm ne "" && $iterm ne "NULL"} {
                lappend drivers [[$iterm getInst] getName]
            }
        }
    }
    return $drivers
}

# Put swapped cells back until every path through them keeps its margins
# A swapped cell goes back when a path through it has less setup slack than the margin, or
# less hold slack than both its own before the swap and the hold target with 2 ps to spare,
# or when it drives a pin over its slew or capacitance limit.
# Where several swapped cells share a failing path, all of them go back. A swap also changes
# the load that the cell's inputs put on the nets that feed it, so a path through no swapped
# cell can lose a little: the block keeps the floor (vt_recovery_floor) in place of the margin.
# A swapped flop's clock pin also loads its leaf, so a path can lose up to 2 ps where no
# swapped cell can be named (1.8 ps on r17's block at 800 ps); the speed-up that follows
# takes such paths back to its target.
proc settle_swaps {swapped_name title} {
    global vt_recovery_margin hold_target setup_limit
    upvar $swapped_name swapped
    set round 0
    while {1} {
        lassign [retime] setup hold
        set failing {}
        dict for {name item} $swapped {
            lassign $item original hold_before
            lassign [cell_slack $name] cell_setup cell_hold
            if {$cell_setup < $vt_recovery_margin || $cell_hold < min($hold_before, $hold_target + 2.0)} {
                lappend failing $name
            }
        }
        foreach name [limit_drivers] {
            if {[dict exists $swapped $name] && $name ni $failing} {
                lappend failing $name
            }
        }
        # A path that misses through no swapped cell is slowed by the input pins of swapped
        # cells that load its nets, or by swapped flops on the clock leaves of its two
        # registers, which move the clock's arrival: those go back.
        if {![llength $failing] && $setup < $setup_limit} {
            foreach path_end [find_timing_paths -path_delay max -slack_max $setup_limit -group_path_count 200 -endpoint_path_count 1] {
                foreach pin [[$path_end path] pins] {
                    set iterm [sta::sta_to_db_pin $pin]
                    if {$iterm eq "" || $iterm eq "NULL"} {
                        continue
                    }
                    set nets [list [$iterm getNet]]
                    set clock_pin [[$iterm getInst] findITerm CLK]
                    if {$clock_pin ne "NULL"} {
                        lappend nets [$clock_pin getNet]
                    }
                    foreach net $nets {
                        if {$net eq "NULL"} {
                            continue
                        }
                        foreach load [$net getITerms] {
                            set name [[$load getInst] getName]
                            if {[$load isInputSignal] && [dict exists $swapped $name] && $name ni $failing} {
                                lappend failing $name
                            }
                        }
                    }
                }
            }
        }
        foreach name $failing {
            replace_cell $name [lindex [dict get $swapped $name] 0]
            dict unset swapped $name
        }
        set back [llength $failing]
        puts [format "Vt recovery, %s: round %d, worst setup %.1f ps at SS, worst hold %.1f ps at FF, %d cells put back, %d stand" \
            $title $round $setup $hold $back [dict size $swapped]]
        if {!$back} {
            break
        }
        if {[incr round] > 8} {
            utl::error FLW 107 "Vt recovery, $title: cells still put back after eight rounds"
        }
    }
    lassign [retime] setup hold
    if {$setup < $setup_limit - 2.0} {
        utl::error FLW 108 [format "Vt recovery, %s: worst setup %.1f ps at SS under %.1f ps with every swapped cell's paths in margin" \
            $title $setup $setup_limit]
    }
    return [list $setup $hold]
}

# The hold stage's target at FF, in ps
set hold_target 6.0
lassign [retime] setup_before hold_before
set setup_limit [expr {min($vt_recovery_floor, $setup_before)}]
set counted_before [list [count_vt $vt_fast] [count_vt $vt_main] [count_vt $vt_slow]]

# Fast cells back to the main Vt, one at a time, the cells with the most slack first
# The repairs before routing spend the fast Vt where placement and global routing estimate
# too little slack; in r15 they left 1,048 fast cells, which took 0.014 of the 0.073 mW of
# cell leakage at TT, on a routed block with 29.6 ps of setup slack.
set ranked {}
foreach item [swappable_cells $vt_fast] {
    lassign $item name master
    lassign [cell_slack $name] setup hold
    lappend ranked [list $setup $hold $name $master]
}
set swapped {}
foreach item [lsort -real -decreasing -index 0 $ranked] {
    lassign $item setup hold name master
    if {$setup < $vt_recovery_margin} {
        continue
    }
    replace_cell $name [regsub "_ASAP7_75t_${vt_fast}\$" $master "_ASAP7_75t_$vt_main"]
    if {[lindex [cell_slack $name] 0] < $vt_recovery_margin} {
        replace_cell $name $master
    } else {
        dict set swapped $name [list $master $hold]
    }
}
settle_swaps swapped "$vt_fast to $vt_main"
puts [format "Vt recovery: %d of %d fast cells that may change go to %s" [dict size $swapped] [llength $ranked] $vt_main]

# Main cells with ample slack to the slow Vt, in one batch
# A slow cell leaks a tenth of a main one (BUFx2 at TT: 139 against 1,365 pW) and is slower,
# so only cells whose paths have this much setup slack are tried; those that then leave a
# path under the margin go back. The kit's SS and FF views of the slow XOR, XNOR and half-adder
# cells differ in their timing arcs (STA-1111), which a session with both corners cannot
# time, so those cells stay in the main Vt.
set vt_slow_excluded {XOR2* XNOR2* HA*}
read_lef -library $slow_vt_lef
foreach file [corner_libraries SS RVT] {
    read_liberty -corner slow $file
}
foreach file [corner_libraries FF RVT] {
    read_liberty -corner fast $file
}
# Every slack is read before the first swap, since a query after a swap times the block again.
set chosen {}
foreach item [swappable_cells $vt_main] {
    lassign $item name master
    if {[lsearch -glob $vt_slow_excluded [regsub {_ASAP7_75t_.*} $master ""]] >= 0} {
        continue
    }
    lassign [cell_slack $name] setup hold
    if {$setup >= $vt_slow_slack} {
        lappend chosen [list $name $master $hold]
    }
}
set swapped {}
foreach item $chosen {
    lassign $item name master hold
    replace_cell $name [regsub "_ASAP7_75t_${vt_main}\$" $master "_ASAP7_75t_$vt_slow"]
    dict set swapped $name [list $master $hold]
}
set tried [llength $chosen]
lassign [settle_swaps swapped "$vt_main to $vt_slow"] setup_recovered hold_recovered
puts [format "Vt recovery: %d of %d main cells with %.0f ps of setup slack go to %s" \
    [dict size $swapped] $tried $vt_slow_slack $vt_slow]

# Failing paths to the fast Vt
# The repairs before routing close on estimates, and detailed routing and the hold stage
# leave some paths under the target. Every main or slow cell on a path under
# vt_speedup_target gets the fast Vt, round by round, while the fast share stays within its
# plan. A swapped cell that leaves a hold path under both its own slack and the hold target
# goes back.
set speedup {}
set fast_limit [expr {int($vt_fast_share_plan * [llength [swappable_cells *]])}]
for {set round 0} {$round < 8} {incr round} {
    set setup [lindex [retime] 0]
    if {$setup >= $vt_speedup_target} {
        break
    }
    set names {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $vt_speedup_target -group_path_count 2000 \
        -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "" && $iterm ne "NULL"} {
                dict set names [[$iterm getInst] getName] 1
            }
        }
    }
    set chosen {}
    foreach item [concat [swappable_cells $vt_main] [swappable_cells $vt_slow]] {
        lassign $item name master
        if {[dict exists $names $name] && ![dict exists $speedup $name]} {
            lappend chosen $item
        }
    }
    if {![llength $chosen] || [count_vt $vt_fast] + [llength $chosen] > $fast_limit} {
        break
    }
    foreach item $chosen {
        lassign $item name master
        dict set speedup $name [list $master [lindex [cell_slack $name] 1]]
    }
    foreach item $chosen {
        lassign $item name master
        replace_cell $name [regsub "_ASAP7_75t_($vt_main|$vt_slow)\$" $master "_ASAP7_75t_$vt_fast"]
    }
    puts [format "Vt speed-up: round %d, worst setup %.1f ps at SS, %d cells to %s" $round $setup [llength $chosen] $vt_fast]
}
retime
set back 0
dict for {name item} $speedup {
    lassign $item master hold_before
    if {[lindex [cell_slack $name] 1] < min($hold_before, $hold_target + 2.0)} {
        replace_cell $name $master
        dict unset speedup $name
        incr back
    }
}
lassign [retime] setup_after hold_after
puts [format "Vt speed-up: %d cells to %s, %d put back for hold, worst setup %.1f -> %.1f ps at SS, worst hold %.1f ps at FF" \
    [dict size $speedup] $vt_fast $back $setup_recovered $setup_after $hold_after]

set counted_after [list [count_vt $vt_fast] [count_vt $vt_main] [count_vt $vt_slow]]
puts [format "Vt recovery: cells %s/%s/%s %s before, %s after" $vt_fast $vt_main $vt_slow \
    [join $counted_before /] [join $counted_after /]]
puts [format "Vt recovery: worst setup %.1f -> %.1f ps at SS, worst hold %.1f -> %.1f ps at FF" \
    $setup_before $setup_after $hold_before $hold_after]
report_corners "Vt recovery"
if {$hold_after < min($hold_before, $hold_target)} {
    utl::error FLW 109 [format "Vt recovery: worst hold %.1f ps at FF under both %.1f ps before and the target of %.1f ps" \
        $hold_after $hold_before $hold_target]
}

check_supplies
write_db $build_dir/5_4_vt.odb
