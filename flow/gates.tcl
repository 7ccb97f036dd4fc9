# Gates that stop the flow

# Stop on a macro outside the core, off the grid, overlapping another or wrongly turned
proc check_macros {} {
    global macro_orientation
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ne $macro_orientation} {
            lappend faults "$name is [$inst getOrient], not $macro_orientation"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $placed {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend placed $name $box
    }
    if {[llength $faults]} {
        utl::error FLW 20 "illegal macros: [join $faults {; }]"
    }
    puts "Macros: [expr {[llength $placed] / 2}] placed legally"
}

# Stop on a supply pin that is off its net, or a supply net in pieces
# Before legal placement the grid is checked without the cells' own rails.
proc check_supplies {{legal 1}} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$faults < 10} {
                    puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr faults
            }
        }
    }
    if {$faults} {
        utl::error FLW 21 "$faults supply pins are not on their supply net"
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "Supplies: every supply pin on VDD or VSS, both grids connected"
}

# Stop on an endpoint that no constraint reaches
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    if {[string trim $log] ne ""} {
        utl::error FLW 22 "the constraints leave paths unconstrained"
    }
    puts "Constraints: every endpoint constrained, every register clocked"
}
