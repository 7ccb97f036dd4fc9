# Floorplan and scan check

# Usage: openroad -no_init -exit scripts/check_floorplan.tcl, with DB set to a placed
# database and, optionally, SETTINGS to a flow settings file.

set project_root [file normalize [file dirname [info script]]/..]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$project_root/flow/settings.tcl"}]
source $settings_file

# Targets of the specification
set target_utilization 0.54
set target_aspect 1.5
set target_reserved_share [expr {1.0 / 3}]
set target_fast_share 0.25
set target_chains {core_clk 8 apb_clk 1}
set limits [open $project_root/signoff/eldfell_pce.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> target_top_layer
close $limits

set verdict_width 22
source $project_root/scripts/check_verdict.tcl

# Flow settings
puts "Settings: $settings_file"
verdict settings/utilization [expr {abs($core_utilization - $target_utilization) < 1e-6}] "starting utilization $core_utilization"
verdict settings/aspect [expr {abs($core_aspect - $target_aspect) < 1e-6}] "aspect $core_aspect"
verdict settings/top_layer [expr {[lindex $signal_layers 1] eq $target_top_layer && [lindex $clock_layers 1] eq $target_top_layer}] \
    "signals [join $signal_layers -], clocks [join $clock_layers -], top layer $target_top_layer"
verdict settings/reservation [expr {$reserved_layer eq "M7" && $reserved_share >= $target_reserved_share}] \
    "$reserved_share of $reserved_layer"
verdict settings/fast_vt [expr {$vt_fast_share_limit <= $target_fast_share && $vt_fast_share_plan <= $vt_fast_share_limit}] \
    "plan $vt_fast_share_plan, limit $vt_fast_share_limit"
verdict settings/chains [expr {$scan_chains eq $target_chains}] "$scan_chains"
verdict settings/orientation [expr {$macro_orientation eq "MX"}] "$macro_orientation"

# Database
puts "Database: $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Outline
set width [$core dx]
set height [$core dy]
verdict outline/aspect [expr {$width > $height && abs(double($width) / $height - $target_aspect) < 0.05}] \
    "core [um $width] x [um $height] um, long sides north and south"

# Utilization
set cells 0
set fast 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match "*_ASAP7_75t_$vt_fast" [$master getName]]} {
        incr fast
    }
}
set utilization [expr {$used / [$core area]}]
verdict utilization [expr {$utilization <= $placed_utilization_limit}] \
    [format "%.1f%% of the core (at most %.0f%%)" [expr {100 * $utilization}] [expr {100 * $placed_utilization_limit}]]
verdict fast_vt [expr {$cells && $fast <= $target_fast_share * $cells}] \
    [format "%d of %d cells %s, %.1f%% (at most %.0f%%)" $fast $cells $vt_fast [expr {100.0 * $fast / max(1, $cells)}] [expr {100 * $target_fast_share}]]

# Replicas of adv, kept apart by synthesis
set replicas {}
foreach inst [$block getInsts] {
    if {[string match adv_* [$inst getName]] && [string match *DF* [[$inst getMaster] getName]]} {
        lappend replicas [regsub {\$.*} [$inst getName] {}]
    }
}
verdict replicas [expr {[llength $replicas] >= 2}] "[llength $replicas] flops: [join [lsort $replicas] {, }]"

# Memories: one row flush with the south core edge, west to east by name, in MX
# Before the tree stage places the memories' clock buffers, logic cells may stand at the
# buffers' places in the clock buffer rows. The tree stage's legalization moves them out,
# and the final stage opens the rows' blockages for fill.
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match memory_clock_buffer_* [$inst getName]]} {
        set tree_built 1
    }
}
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend memories [list [$inst getName] $inst [[$inst getBBox] xMin]]
    }
}
set by_name [lmap item [lsort -dictionary -index 0 $memories] {lindex $item 0}]
set by_place [lmap item [lsort -integer -index 2 $memories] {lindex $item 0}]
verdict macros/count [expr {[llength $memories] == 4}] "[llength $memories] $macro_master"
verdict macros/order [expr {$by_name eq $by_place}] "west to east: [join $by_place {, }]"
foreach item $memories {
    lassign $item name inst
    set box [$inst getBBox]
    verdict macros/orientation [expr {[$inst getOrient] eq $macro_orientation}] "$name [$inst getOrient]"
    verdict macros/row [expr {[$box yMin] == [$core yMin]}] "$name at y [um [$box yMin]], core edge [um [$core yMin]]"

    # Keep-out: placement blockages over the pin channel west of the memory, free of cells and rows
    # but for one row at its foot, which holds only a tap and the memory's clock buffer
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [$row_height dy]
    set channel {}
    set foot {}
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] || [$area xMax] > [$box xMin] || [$area xMin] < [$box xMin] - round($macro_channel * $dbu)} {
            continue
        }
        if {[$area xMax] == [$box xMin] && [$area yMin] <= [$box yMin] + $row_height && [$area yMax] >= [$box yMax]} {
            set channel $area
        } elseif {[$area yMin] == [$box yMin] && [$area yMax] == [$box yMin] + $row_height} {
            lappend foot [list [$area xMin] [$area xMax]]
        }
    }
    if {$channel eq ""} {
        verdict keepout/channel 0 "$name has no placement blockage on its west side"
        continue
    }
    set region_left [expr {[$box xMin] - round($macro_channel * $dbu)}]
    set region_bottom [$box yMin]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    set clock_row {}
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$channel xMax] && [$row_box xMax] > $region_left &&
            [$row_box yMin] < [$channel yMax] && [$row_box yMax] > $region_bottom} {
            if {[$row getName] eq "memory_clock_row_$label" && [$row_box yMin] == [$box yMin] && [$row_box xMax] < [$box xMin]} {
                set clock_row $row_box
            } else {
                incr intruders
            }
        }
    }
    set buffer_width [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt_main] getWidth]
    set row_cells {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other isPlaced] && [$other_box xMin] < [$channel xMax] && [$other_box xMax] > $region_left &&
            [$other_box yMin] < [$channel yMax] && [$other_box yMax] > $region_bottom && ![[$other getMaster] isBlock]} {
            set master [[$other getMaster] getName]
            set in_row [expr {$clock_row ne "" && [$other_box yMin] == [$clock_row yMin] && [$other_box yMax] == [$clock_row yMax]}]
            set at_buffer [expr {$in_row && [$other_box xMin] >= [$clock_row xMax] - $buffer_width}]
            if {$in_row && ([string match TAPCELL* $master] || [string match memory_clock_buffer_${label}_* [$other getName]])} {
                lappend row_cells [$other getName]
            } elseif {$at_buffer && !$tree_built} {
                lappend row_cells "[$other getName] until the tree stage places the buffer"
            } elseif {$in_row && ([string match FILLER* $master] || [string match DECAP* $master])} {
                continue
            } else {
                incr intruders
            }
        }
    }
    verdict keepout/channel [expr {[$channel getDX] >= round($macro_channel * $dbu) && !$intruders}] \
        "$name channel [um [$channel getDX]] um wide, $intruders other cells or rows inside"
    set open_width 0
    if {$clock_row ne ""} {
        set open_width [expr {[$clock_row dx]}]
        foreach piece $foot {
            lassign $piece low high
            set open_width [expr {$open_width - max(0, min($high, [$clock_row xMax]) - max($low, [$clock_row xMin]))}]
        }
    }
    set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
    set buffer_count [llength [lsearch -all $row_cells memory_clock_buffer_*]]
    set row_ok [expr {$clock_row ne "" && ($open_width == $buffer_width + $tap_width || ($tree_built && !$intruders && $buffer_count == 1))}]
    verdict keepout/clock_row $row_ok \
        "$name clock buffer row [expr {$clock_row eq "" ? "missing" : "at y [um [$clock_row yMin]], [um $open_width] um open, holding [join [lsort $row_cells] {, }]"}]"
}

# Pins by edge
proc edge_of {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
proc centre_of {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        din_* { set wanted west }
        dout_* { set wanted east }
        apb_* { set wanted north }
        default { set wanted south }
    }
    set edge [edge_of $bterm]
    if {$edge ne $wanted} {
        lappend misplaced "$name $edge"
        continue
    }
    if {[regexp {^din_data\[(\d+)\]$} $name -> bit]} {
        set upper [expr {[lindex [centre_of $bterm] 1] > ([$die yMin] + [$die yMax]) / 2}]
        if {$upper != ($bit >= 32)} {
            lappend misplaced "$name in the wrong half"
        }
    }
}
verdict pins/edges [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join $misplaced {, }] : "every pin on its edge, din sample 0 south and sample 1 north"}]
set clock_x [lindex [centre_of [$block findBTerm core_clk]] 0]
set middle [expr {double($clock_x - [$die xMin]) / [$die dx]}]
verdict pins/core_clk [expr {[edge_of [$block findBTerm core_clk]] eq "south" && abs($middle - 0.5) < 0.1}] \
    [format "core_clk at %.0f%% of the south edge" [expr {100 * $middle}]]

# Reserved M7 stripes
set tracks [lsort -integer [[$block findTrackGrid [$tech findLayer $reserved_layer]] getGridX]]
set stripes {}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in [concat $reserved_layer $reserved_cut_layers] && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict lappend blocked_layers [list [$box xMin] [$box xMax]] $layer
    }
}
set reserved 0
set complete 1
foreach span [lsort -integer -index 0 [dict keys $blocked_layers]] {
    if {[lsort [dict get $blocked_layers $span]] ne [lsort [concat $reserved_layer $reserved_cut_layers]]} {
        set complete 0
    }
    lappend stripes $span
    foreach track $tracks {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
            incr reserved
        }
    }
}
set pitches [lsort -unique [lmap one [lrange $stripes 1 end] two [lrange $stripes 0 end-1] {expr {[lindex $one 0] - [lindex $two 0]}}]]
set share [expr {double($reserved) / [llength $tracks]}]
verdict m7/share [expr {$share >= $target_reserved_share - 1e-9}] \
    [format "%d of %d %s tracks reserved, %.1f%%" $reserved [llength $tracks] $reserved_layer [expr {100 * $share}]]
verdict m7/stripes [expr {[llength $stripes] >= 2 && [llength $pitches] == 1 && $complete}] \
    "[llength $stripes] full-height stripes, pitch [join [lmap pitch $pitches {um $pitch}] {, }] um, blocked on [concat $reserved_layer $reserved_cut_layers]"

# No block wire above the top layer or in the stripes
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high 0
set inside 0
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layers [expr {$via eq "NULL" ? {} : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
            } else {
                set layer [$path_shape cget -layer]
                set layers [list [$layer getName]]
                if {[$layer getRoutingLevel] > $top_level} {
                    incr high
                }
            }
            if {$reserved_layer in $layers} {
                foreach span $stripes {
                    if {[$shape xMin] < [lindex $span 1] && [$shape xMax] > [lindex $span 0]} {
                        incr inside
                    }
                }
            }
        }
    }
}
verdict routing/top_layer [expr {!$high}] "$high signal shapes above $target_top_layer"
verdict m7/free [expr {!$inside}] "$inside signal shapes in the reserved stripes"
set supply_inside 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $reserved_layer} {
                foreach span $stripes {
                    if {[$shape xMin] < [lindex $span 1] && [$shape xMax] > [lindex $span 0]} {
                        incr supply_inside
                    }
                }
            }
        }
    }
}
verdict m7/grid [expr {!$supply_inside}] "$supply_inside supply straps in the reserved stripes"

# Scan chains, traced from each scan_in port to a scan_out port through buffers
# From a net, the next stage is the SI pin or scan_out port that its buffer tree reaches.
proc next_stage {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}
set lengths {}
set broken {}
for {set port 0} {$port < 9} {incr port} {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set ended none
    while {$length < 100000} {
        lassign [next_stage $net] kind found
        if {$kind ne "flop"} {
            if {$kind eq "port"} {
                set ended $found
            }
            break
        }
        incr length
        set net [[$found findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$port\]"} {
        lappend broken "scan_in\[$port\] reaches $ended after $length flops"
    }
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 7]
set balanced [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}]
verdict scan/chains [expr {![llength $broken] && $balanced && [lindex $lengths 8] > 0}] \
    [expr {[llength $broken] ? [join $broken {, }] : "9 chains, lengths [join $lengths { }]"}]

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
