# eldfell-pce scan chains

source [file dirname [info script]]/common.tcl

read_db $build_dir/3_1_global_place.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics
set_cell_rules

set block [ord::get_db_block]

# Follow a pin's net back through buffers, inverters and clock gates to its source
# The result is {port NAME}, {inst INSTANCE} or nothing.
proc source_of {iterm {through {BUF* INV* ICG*}}} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set passes 0
        foreach pattern $through {
            if {[string match $pattern $master]} {
                set passes 1
            }
        }
        if {!$passes} {
            return [list inst $inst]
        }
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return {}
}

proc clock_of {inst} {
    return [lindex [source_of [$inst findITerm CLK]] 1]
}

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_of $inst] $inst
    }
}

# Find the first stages of synchronizers
# A flop whose data comes straight from a flop on the other clock must not end a chain.
set first_stages {}
dict for {clock members} $flops {
    foreach inst $members {
        lassign [source_of [$inst findITerm D] {BUF* INV*}] kind origin
        if {$kind ne "inst" || ![string match *DF* [[$origin getMaster] getName]]} {
            continue
        }
        if {[clock_of $origin] ne $clock} {
            lappend first_stages [$inst getName]
        }
    }
}
puts "Scan: [llength $first_stages] synchronizer first stages: [lsort $first_stages]"

# Order flops into balanced chains by location and clock branch
# The flops of a clock split into vertical strips of equal count, one chain a strip. Within
# a strip each link goes to the nearest flop behind the same clock gate while one lies
# within branch_reach, and only then to the nearest flop of another branch. A link between
# two gated branches sees their skew at the fast corner, and such links took most of the
# hold buffers and ended the worst hold paths (run r09).
set branch_reach 25.0

proc branch_of {inst} {
    return [lindex [source_of [$inst findITerm CLK] {BUF* INV*}] 1]
}

proc chains_by_location {members count} {
    global branch_reach
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {$branch_reach * $dbu}]
    set located [lmap inst $members {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [branch_of $inst]
    }]
    set located [lsort -integer -index 1 $located]
    set total [llength $located]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set left [lrange $located [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

        # Start at the flop nearest the strip's south-west corner
        set x [lindex [lsort -integer -index 1 $left] 0 1]
        set y 0
        set branch ""
        set order {}
        while {[llength $left]} {
            set best -1
            set best_distance 1e18
            set near -1
            set near_distance 1e18
            set index 0
            foreach item $left {
                lassign $item inst item_x item_y item_branch
                set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                if {$item_branch eq $branch && $distance < $near_distance} {
                    set near $index
                    set near_distance $distance
                }
                incr index
            }
            if {$near >= 0 && $near_distance <= $reach} {
                set best $near
            }
            lassign [lindex $left $best] inst x y branch
            lappend order $inst
            set left [lreplace $left $best $best]
        }
        lappend chains $order
    }
    return $chains
}

# Move a synchronizer's first stage away from the end of its chain
proc safe_end {chain first_stages} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {[[lindex $chain $index] getName] ni $first_stages} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 50 "a chain holds only synchronizer first stages"
    }
    set safe [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $safe]]
}

# Stitch each chain from its scan_in port through SI and QN to its scan_out port
# SDFH has only QN, so the data inverts at every stage.
proc stitch {chain port} {
    global block
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # Remove the tied buffer that drove the port in the RTL
    # Left on its net, it would share the port's name with the chain's last flop.
    set tied [$scan_out getNet]
    $scan_out connect $net
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} {
                utl::error FLW 53 "scan_out\[$port\] was driven by [$driver getName], not by a tied buffer"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
    }
}

set port 0
set stitched 0
foreach clock [dict keys $scan_chains] {
    if {![dict exists $flops $clock]} {
        utl::error FLW 51 "no scan flops on $clock"
    }
    foreach chain [chains_by_location [dict get $flops $clock] [dict get $scan_chains $clock]] {
        set chain [safe_end $chain $first_stages]
        stitch $chain $port
        set crossings 0
        foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
            if {[branch_of $from] ne [branch_of $to]} {
                incr crossings
            }
        }
        puts "Scan chain $port on $clock: [llength $chain] flops, $crossings links between clock branches, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
        incr stitched [llength $chain]
        incr port
    }
}
set unchained [expr {[llength [concat {*}[dict values $flops]]] - $stitched}]
if {$unchained} {
    utl::error FLW 52 "$unchained scan flops on other clocks: [dict keys $flops]"
}

# Drop the tie cells that the scan outputs leave without a load
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# Stop on what would leave the flow unsound
read_constraints func
check_macros
check_supplies 0
check_constrained
report_corners "scan stitching"

write_db $build_dir/3_2_scan_stitch.odb
