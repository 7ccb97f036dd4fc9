# Setup slack by path class

source [file dirname [file dirname [file normalize [info script]]]]/flow/common.tcl
source $project_root/flow/one_corner.tcl

foreach variable {DB SDC REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        utl::error FLW 120 "path classes: $variable is not set"
    }
}
foreach variable {DB SDC} {
    if {![file isfile $::env($variable)]} {
        utl::error FLW 121 "path classes: missing file $::env($variable)"
    }
}

# Read the database and the slow corner
# With SPEF the routed block is timed on its extracted parasitics; without it, on
# placement estimates, the clock tree counted as built when the database holds one.
read_db $::env(DB)
source $platform_dir/liberty_suppressions.tcl
read_one_corner slow
set_parasitics
set block [ord::get_db_block]
set tree_built [expr {[$block findInst clkbuf_0_core_clk] ne "NULL"}]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef -corner slow $::env(SPEF)
    set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set ::clock_tree_built $tree_built
utl::teeStringBegin
set failed [catch {source $::env(SDC)} message]
set log [utl::teeStringEnd]
if {$failed} {
    utl::error FLW 122 "path classes: $::env(SDC): $message"
}
if {[regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]} {
    utl::error FLW 123 "path classes: $::env(SDC) names objects that match nothing"
}
if {!$tree_built} {
    unset_propagated_clock [all_clocks]
}
set period [get_property [get_clocks core_clk] period]
puts "Path classes: [file tail $::env(DB)], $parasitics, [file tail $::env(SDC)], core_clk [format %.1f $period] ps"

# Name the class of one path
# The crossings and resets are the paths with a delay bound. The broadcasts are timed
# from their source registers further down, over every endpoint that they reach.
set broadcast_patterns {
    {valid enable} {^adv_[a-z_]+(\$.*)?$}
    {matrix broadcast} {^coef\.(active|matrix)\[\d+\](\$.*)?$}
    {tap broadcast} {^working_tap\[\d+\]\.value\[\d+\](\$.*)?$}
}
proc pin_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}
proc instance_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return ""
    }
    return [string range $name 0 [expr {$slash - 1}]]
}
proc cell_type {instance} {
    return [get_property [get_lib_cells -of_objects [get_cells $instance]] name]
}
proc path_class {start end bounded} {
    global macro_master
    set start_instance [instance_of $start]
    set end_instance [instance_of $end]
    if {$bounded} {
        return "crossing or reset"
    }
    if {$start_instance eq ""} {
        return "input port"
    }
    if {$end_instance eq ""} {
        return "output port"
    }
    if {[cell_type $start_instance] eq $macro_master} {
        return "SRAM read"
    }
    if {[cell_type $end_instance] eq $macro_master} {
        return "SRAM write"
    }
    if {[string match ICG* [cell_type $end_instance]]} {
        return "clock-gate enable"
    }
    set unit top
    if {[regexp {^([^.]+)\.} $end_instance -> unit] && [regexp {^working_tap\[} $unit]} {
        set unit top
    }
    if {[string match *synchronizer $unit]} {
        set unit synchronizers
    }
    return "flop to flop, $unit"
}

# Collect the worst path of every endpoint
set start_time [clock seconds]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set classes [dict create]
foreach path_end $ends {
    set path [$path_end path]
    set end [$path pin]
    set start_path [$path start_path]
    set start [$start_path pin]
    set slack [expr {[$path_end slack] * 1e12}]
    set class [path_class $start $end [$path_end is_path_delay]]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create endpoints 0 failing 0 worst $slack start [get_full_name $start] \
            end [get_full_name $end]]
    }
    dict with classes $class {
        incr endpoints
        if {$slack < 0} {
            incr failing
        }
    }
}
puts "Path classes: [llength $ends] endpoints sorted in [expr {[clock seconds] - $start_time}] s"
if {![llength $ends]} {
    utl::error FLW 124 "path classes: no timed endpoint"
}

# Time each broadcast from its source registers
set broadcasts [dict create]
set registers [all_registers -cells]
foreach {class pattern} $broadcast_patterns {
    set cells {}
    foreach cell $registers {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {![llength $cells]} {
        utl::error FLW 126 "path classes: no register of the $class matches $pattern"
    }
    set starts [get_pins -of_objects $cells -filter "direction == output"]
    set paths [find_timing_paths -from $starts -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -sort_by_slack]
    set worst_end [lindex $paths 0]
    set failing 0
    foreach path_end $paths {
        if {[$path_end slack] < 0} {
            incr failing
        }
    }
    dict set broadcasts $class [dict create endpoints [llength $paths] failing $failing \
        worst [expr {[$worst_end slack] * 1e12}] start [get_full_name [[[$worst_end path] start_path] pin]] \
        end [get_full_name [[$worst_end path] pin]] registers [llength $cells]]
}

# Read the clock arrivals and the reconvergence credit of a worst path
# The report gives the launch arrival at the start register's clock pin, or at the
# reference pin of an input port's external delay, and the capture arrival on the line
# above the clock uncertainty, both from the clock edge.
proc clock_figures {start end} {
    sta::redirect_string_begin
    report_checks -path_delay max -from [pin_object $start] -to [pin_object $end] \
        -format full_clock_expanded -digits 1
    set text [sta::redirect_string_end]
    set start_instance [instance_of [pin_object $start]]
    set section launch
    set edge 0.0
    set previous 0.0
    set figures [dict create launch "" capture "" credit 0.0]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            set edge $time
            continue
        }
        if {[string match "*data arrival time*" $line]} {
            set section capture
            continue
        }
        if {![regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v] )?(\S.*)$} $line -> delay time direction description]} {
            continue
        }
        set pin [lindex $description 0]
        set instance [expr {[string first / $pin] > 0 ? [string range $pin 0 [expr {[string last / $pin] - 1}]] : ""}]
        if {$section eq "launch" && [dict get $figures launch] eq ""} {
            if {$start_instance ne "" && $instance eq $start_instance} {
                dict set figures launch [expr {$time - $edge}]
            } elseif {$start_instance eq "" && [string match "*input external delay*" $description]} {
                dict set figures launch [expr {$previous - $edge}]
            }
        }
        if {$section eq "capture" && [dict get $figures capture] eq ""} {
            if {[string match "*clock uncertainty*" $description]} {
                dict set figures capture [expr {$previous - $edge}]
            }
        }
        if {[string match "*clock reconvergence pessimism*" $description]} {
            dict set figures credit $delay
        }
        set previous $time
    }
    return $figures
}

# Write the table, worst class first
set report [open $::env(REPORT) w]
proc say {channel line} {
    puts $line
    puts $channel $line
}
say $report "Setup by path class, slow corner, func mode"
say $report "Endpoints are sorted by the class of their worst path."
say $report "Database [file tail $::env(DB)], $parasitics, constraints [file tail $::env(SDC)] (core_clk [format %.1f $period] ps)"
say $report ""
set layout "%-30s %9s %8s %9s %8s %8s %8s %7s"
say $report [format $layout class "worst ps" failing endpoints launch capture "l - c" credit]
set order [lsort -real -index 1 [lmap class [dict keys $classes] {list $class [dict get $classes $class worst]}]]
set worst_paths {}
foreach item $order {
    set class [lindex $item 0]
    dict with classes $class {
        set figures [clock_figures $start $end]
        set launch [dict get $figures launch]
        set capture [dict get $figures capture]
        set columns [list - - - -]
        if {$launch ne "" && $capture ne ""} {
            set columns [list [format %.1f $launch] [format %.1f $capture] [format %.1f [expr {$launch - $capture}]] \
                [format %.1f [dict get $figures credit]]]
        } elseif {![string match "crossing*" $class]} {
            utl::error FLW 125 "path classes: no clock arrivals in the report of $start to $end"
        }
        say $report [format $layout $class [format %.1f $worst] $failing $endpoints {*}$columns]
        lappend worst_paths "$class: $start -> $end"
    }
}
say $report ""
say $report "Broadcasts, every endpoint that their source registers reach"
say $report [format $layout broadcast "worst ps" failing endpoints launch capture "l - c" credit]
foreach class [dict keys $broadcasts] {
    dict with broadcasts $class {
        set figures [clock_figures $start $end]
        say $report [format $layout "$class ($registers)" [format %.1f $worst] $failing $endpoints \
            [format %.1f [dict get $figures launch]] [format %.1f [dict get $figures capture]] \
            [format %.1f [expr {[dict get $figures launch] - [dict get $figures capture]}]] \
            [format %.1f [dict get $figures credit]]]
        lappend worst_paths "$class: $start -> $end"
    }
}
say $report ""
say $report "Worst path of each class"
foreach line $worst_paths {
    say $report "  $line"
}

# Sort the registers by clock branch
# A branch is the clock gate above a register's clock pin, or the clock's root net for an
# ungated register. Its launch slack is the worst at its registers' outputs and its
# capture slack the worst at their data inputs, so a branch whose launch is much worse
# than its capture would gain from an earlier clock.
proc clock_branch {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return ""
}
set branches [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
        continue
    }
    set launch 1e9
    set capture 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set launch [expr {min($launch, $slack)}]
        } elseif {[get_name $pin] eq "D"} {
            set capture [expr {min($capture, $slack)}]
        }
    }
    set arrival [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
    set branch [clock_branch $clock_pin]
    if {![dict exists $branches $branch]} {
        dict set branches $branch [dict create registers 0 latency 0.0 launch 1e9 capture 1e9]
    }
    set entry [dict get $branches $branch]
    dict incr entry registers
    dict set entry latency [expr {[dict get $entry latency] + $arrival}]
    dict set entry launch [expr {min([dict get $entry launch], $launch)}]
    dict set entry capture [expr {min([dict get $entry capture], $capture)}]
    dict set branches $branch $entry
}
say $report ""
say $report "Clock branches of core_clk, worst launch first"
set branch_layout "%-40s %9s %9s %9s %9s"
say $report [format $branch_layout branch registers latency launch capture]
set rows {}
dict for {branch entry} $branches {
    if {[string match *apb* $branch] || [string match regfile.* $branch]} {
        continue
    }
    lappend rows [list $branch [dict get $entry registers] [expr {[dict get $entry latency] / [dict get $entry registers]}] \
        [dict get $entry launch] [dict get $entry capture]]
}
foreach row [lsort -real -index 3 $rows] {
    lassign $row branch registers latency launch capture
    set columns [list $branch $registers [format %.1f $latency]]
    foreach slack [list $launch $capture] {
        lappend columns [expr {$slack > 1e8 ? "-" : [format %.1f $slack]}]
    }
    say $report [format $branch_layout {*}$columns]
}

# Add the worst path of the block in full
set worst_class [lindex $order 0 0]
sta::redirect_string_begin
report_checks -path_delay max -from [pin_object [dict get $classes $worst_class start]] \
    -to [pin_object [dict get $classes $worst_class end]] -format full_clock_expanded -digits 1 \
    -fields {fanout cap slew}
set text [sta::redirect_string_end]
say $report ""
say $report "Worst path ($worst_class)"
say $report [string trimright $text]
close $report
puts "Path classes: written to $::env(REPORT)"
