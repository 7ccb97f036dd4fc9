# Broadcast timing check

set script [file normalize [info script]]
set project_root [file dirname [file dirname $script]]
set modes {func shift}

proc say {message} {
    puts "broadcast-timing: $message"
    flush stdout
}

# Run each session in an OpenROAD process of its own
# One corner is loaded per session, because with several corners the clock latencies
# of the corners mix. Each mode gets its own process too, since a second SDC read on
# top of the first would keep the first mode's case analysis.
if {![info exists ::env(BROADCAST_SESSION)]} {
    set sessions {{slow func max} {fast func min} {fast shift min}}
    if {[info exists ::env(BROADCAST_SESSIONS)]} {
        set sessions $::env(BROADCAST_SESSIONS)
    }
    set session_limit 420
    set groups {adv matrix taps}
    set problems {}

    # Check the inputs
    foreach mode $modes {
        set variable [string toupper $mode]_SDC
        if {![info exists ::env($variable)] || $::env($variable) eq ""} {
            set ::env($variable) $project_root/constraints/eldfell_pce.$mode.sdc
        }
    }
    foreach variable {DB SPEF FUNC_SDC SHIFT_SDC FLOW_HOME FLOW_BUILD} {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} {
            lappend problems "$variable is not set"
        } elseif {$variable ni {FLOW_HOME FLOW_BUILD} && ![file isfile $::env($variable)]} {
            lappend problems "missing file $::env($variable)"
        }
    }
    foreach tool {openroad timeout} {
        if {[auto_execok $tool] eq ""} {
            lappend problems "missing tool $tool"
        }
    }
    if {![llength $sessions]} {
        lappend problems "no session to run"
    }
    if {[llength $problems]} {
        foreach problem $problems {
            say "input: $problem"
        }
        say "FAIL: [lindex $problems 0]"
        exit 1
    }
    say "database $::env(DB)"
    say "parasitics $::env(SPEF)"
    say "constraints $::env(FUNC_SDC) and $::env(SHIFT_SDC)"

    # Run the sessions and keep their result lines
    set results [dict create]
    foreach session $sessions {
        lassign $session scene mode delay
        set label "$scene $mode"
        say "$label: session for [dict get {max setup min hold} $delay] starts"
        set start [clock seconds]
        set ::env(BROADCAST_SESSION) $session
        set channel [open |[list timeout $session_limit openroad -no_init -threads 4 -exit $script 2>@1] r]
        set error_line ""
        while {[gets $channel line] >= 0} {
            if {$error_line eq "" && [regexp {^(Error|\[ERROR)|: error: } $line]} {
                set error_line $line
            }
            if {[regexp {^broadcast-timing: result (.*)$} $line -> fields]} {
                if {[catch {dict get $fields group} group]} {
                    lappend problems "$label: unparsed result line"
                    continue
                }
                dict set results $label $group $fields
            } else {
                puts $line
                flush stdout
            }
        }
        if {[catch {close $channel} message options]} {
            set code [lindex [dict get $options -errorcode] end]
            if {$code eq "124"} {
                lappend problems "$label: session timed out after $session_limit s"
            } else {
                lappend problems "$label: session exited with code $code [string trim $error_line]"
            }
        }
        say "$label: session took [expr {[clock seconds] - $start}] s"
    }
    unset ::env(BROADCAST_SESSION)

    # Collect the problems of every group
    foreach session $sessions {
        set label [join [lrange $session 0 1]]
        foreach group $groups {
            if {![dict exists $results $label $group]} {
                lappend problems "$label: no result for group $group"
                continue
            }
            foreach problem [dict get $results $label $group problems] {
                lappend problems "$label: $problem"
            }
        }
    }

    # Print the summary table
    say "summary"
    set layout "  %-7s %6s %9s %11s"
    set header [list group starts endpoints exceptions]
    foreach session $sessions {
        lassign $session scene mode delay
        append layout "  %-17s"
        lappend header "[dict get {max setup min hold} $delay] $scene $mode"
    }
    say [format $layout {*}$header]
    set worst {}
    foreach group $groups {
        set row [list $group - - 0]
        foreach session $sessions {
            set label [join [lrange $session 0 1]]
            if {![dict exists $results $label $group]} {
                lappend row "no result"
                continue
            }
            set fields [dict get $results $label $group]
            lset row 1 [dict get $fields starts]
            lset row 2 [dict get $fields endpoints]
            lset row 3 [expr {max([lindex $row 3], [dict get $fields excepted])}]
            if {[dict get $fields timed]} {
                lappend row [format "%.1f ps" [dict get $fields slack]]
                lappend worst "$group, $label: [dict get $fields worst_start] -> [dict get $fields worst_end]"
            } else {
                lappend row "no timed path"
            }
        }
        say [format $layout {*}$row]
    }
    foreach path $worst {
        say "  worst path of $path"
    }

    # Give the verdict
    if {[llength $problems]} {
        foreach problem $problems {
            say "problem: $problem"
        }
        set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
        say "FAIL: [lindex $problems 0]$more"
        exit 1
    }
    set figures {}
    foreach session $sessions {
        lassign $session scene mode delay
        set slack [tcl::mathfunc::min {*}[lmap group $groups {dict get $results "$scene $mode" $group slack}]]
        lappend figures [format "%s %s %s %.1f ps" [dict get {max setup min hold} $delay] $scene $mode $slack]
    }
    say "PASS: adv, matrix and taps single-cycle without exceptions, worst [join $figures {, }]"
    exit 0
}

# Session

lassign $::env(BROADCAST_SESSION) scene mode delay
set label "$scene $mode"
source $project_root/flow/common.tcl
source $project_root/flow/one_corner.tcl

proc stop {message} {
    say "$::label: error: $message"
    exit 1
}

# Read the database and one corner
# The corner's libraries are read as the views stage reads them, so that shift mode times
# the registers behind the clock gates.
set start [clock seconds]
read_db $::env(DB)
source $platform_dir/liberty_suppressions.tcl
read_one_corner $scene
set_parasitics
read_spef -corner $scene $::env(SPEF)
set ::clock_tree_built 1

# Stop on a driver with loads but no parasitics
# Unread inputs and unused memory outputs have no wire, so they are the only drivers
# allowed to go without.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "unparsed parasitic annotation report"
}
if {$partial} {
    stop "$partial drivers are partly without parasitics in $::env(SPEF)"
}
set loaded {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        # The timer names the net of an open output (a spare cell's) NULL
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "NULL"} {
            set net ""
        }
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        stop "unannotated driver $name is not in the database"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    stop "[llength $loaded] drivers with loads have no parasitics in $::env(SPEF), such as [lindex $loaded 0]"
}

# Read the mode's constraints and stop on any name that matches nothing
set sdc $::env([string toupper $mode]_SDC)
utl::teeStringBegin
set failed [catch {source $sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
    stop "$sdc: $message"
}
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
if {$unmatched} {
    stop "$sdc: $unmatched names match nothing"
}
say "$label: loaded in [expr {[clock seconds] - $start}] s"

# Parse one exception command into its -from, -through and -to objects
proc flatten {value} {
    set items {}
    foreach item $value {
        if {[llength $item] > 1} {
            lappend items {*}[flatten $item]
        } else {
            lappend items $item
        }
    }
    return $items
}

proc exception_of {command args} {
    set exception [dict create command $command flags {} from {} through {} to {}]
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $word -> key]} {
            set objects [flatten [lindex $args [incr index]]]
            if {$key eq "through"} {
                dict lappend exception through $objects
            } else {
                dict set exception $key [concat [dict get $exception $key] $objects]
            }
        } elseif {$word eq "-comment"} {
            incr index
        } elseif {[string match -* $word]} {
            dict lappend exception flags $word
        } else {
            dict set exception value $word
        }
    }
    return $exception
}

# Name an exception's objects as keys that a path's start or end can carry
proc object_keys {objects} {
    set keys [dict create]
    foreach object $objects {
        switch [sta::get_object_type $object] {
            clock {
                dict set keys "clock [get_name $object]" 1
            }
            instance {
                dict set keys "cell [get_full_name $object]" 1
                foreach pin [get_pins -of_objects $object] {
                    dict set keys "pin [get_full_name $pin]" 1
                }
            }
            net {
                foreach pin [get_pins -of_objects $object] {
                    dict set keys "pin [get_full_name $pin]" 1
                }
            }
            default {
                dict set keys "pin [get_full_name $object]" 1
            }
        }
    }
    return $keys
}

# Name an exception's objects in a few words
proc describe {objects} {
    set first [lindex $objects 0]
    set type [sta::get_object_type $first]
    set name [expr {$type eq "clock" ? [get_name $first] : [get_full_name $first]}]
    if {[llength $objects] == 1} {
        return $name
    }
    return "$name and [expr {[llength $objects] - 1}] more"
}

# Record every path exception as the tool holds it
# The exceptions are read back from write_sdc, so that every exception counts however it
# was set.
set written [file tempfile sdc_copy broadcast.sdc]
close $written
write_sdc -no_timestamp $sdc_copy
set channel [open $sdc_copy]
set written_sdc [read $channel]
close $channel
file delete $sdc_copy
set exceptions {}
foreach line [split [string map [list "\\\n" " "] $written_sdc] "\n"] {
    if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\s(.*)$} $line -> command rest]} {
        set exception [eval [list exception_of $command] $rest]
        set text [list $command {*}[dict get $exception flags]]
        if {[dict exists $exception value]} {
            lappend text [dict get $exception value]
        }
        foreach key {from through to} {
            foreach objects [expr {$key eq "through" ? [dict get $exception through] : [list [dict get $exception $key]]}] {
                if {[llength $objects]} {
                    lappend text -$key [describe $objects]
                }
            }
        }
        dict set exception text [join $text]
        dict set exception from_keys [object_keys [dict get $exception from]]
        dict set exception to_keys [object_keys [dict get $exception to]]
        set throughs {}
        foreach objects [dict get $exception through] {
            lappend throughs [object_keys $objects]
        }
        dict set exception through_keys $throughs
        lappend exceptions $exception
    }
}
say "$label: [llength $exceptions] path exceptions in the constraints"

# Clocks that reach a cell's clock pins
proc cell_clocks {cell} {
    global clocks_of
    set name [get_full_name $cell]
    if {![info exists clocks_of($name)]} {
        set clocks_of($name) {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            foreach clock [get_property $pin clocks] {
                lappend clocks_of($name) "clock [get_name $clock]" "pin [get_full_name $pin]"
            }
        }
    }
    return $clocks_of($name)
}

# Keys of a start pin or an endpoint pin
# A top-level port has no cell, so its keys match an exception on any clock.
proc pin_keys {pin} {
    set keys [list "pin [get_full_name $pin]"]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_full_name $cell] eq ""} {
        lappend keys "port"
        return $keys
    }
    lappend keys "cell [get_full_name $cell]" {*}[cell_clocks $cell]
    return $keys
}

# Tell whether a rising clock edge reaches every clock pin of a cell
proc sees_rising_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![llength [get_property $pin clocks]]} {
            continue
        }
        sta::redirect_string_begin
        report_arrival $pin
        set arrivals [sta::redirect_string_end]
        if {![regexp {\^\) r -?[0-9]} $arrivals]} {
            return 0
        }
    }
    return 1
}

# Tell whether an exception's selector names any key of a pin
proc matches {selector keys} {
    if {![dict size $selector]} {
        return 1
    }
    foreach key $keys {
        if {[dict exists $selector $key]} {
            return 1
        }
        if {$key eq "port" && [llength [dict filter $selector key "clock *"]]} {
            return 1
        }
    }
    return 0
}

# Registers of each group
# Synthesis names a register after the net it drives, so the active matrix register
# is found as coef.matrix as well as coef.active.
set registers [all_registers -cells]
set register_names [dict create]
foreach cell $registers {
    dict set register_names [get_full_name $cell] 1
}
set group_patterns [dict create \
    adv {^adv_[a-z_]+(\$.*)?$} \
    matrix {^coef\.(active|matrix)\[\d+\](\$.*)?$} \
    taps {^working_tap\[\d+\]\.value\[\d+\](\$.*)?$}]
set group_sizes [dict create matrix 96]

# Check every group
set check_roles [dict get {max {setup recovery} min {hold removal}} $delay]
foreach {group pattern} $group_patterns {
    set started [clock milliseconds]
    set problems {}
    set cells {}
    foreach cell $registers {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    set starts {}
    if {[llength $cells]} {
        set starts [get_pins -of_objects $cells -filter "direction == output"]
    }
    if {![llength $starts]} {
        lappend problems "$group: no register matches $pattern"
        say "result [list group $group starts 0 endpoints 0 pairs 0 timed 0 excepted 0 problems $problems]"
        continue
    }
    if {[dict exists $group_sizes $group] && [llength $cells] != [dict get $group_sizes $group]} {
        lappend problems "$group: [llength $cells] registers, [dict get $group_sizes $group] expected"
    }

    # Find the endpoints of every start through every arc, disabled ones included
    set ends_of [dict create]
    set endpoints [dict create]
    foreach pin $starts {
        set ends {}
        foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs all] {
            lappend ends $end
            dict set endpoints [get_full_name $end] $end
        }
        dict set ends_of [get_full_name $pin] $ends
    }
    set pairs 0
    dict for {name ends} $ends_of {
        incr pairs [llength $ends]
    }

    # Sort the endpoints by unit
    set units [dict create]
    dict for {name end} $endpoints {
        set unit top
        if {[regexp {^([^./]+)\.} $name -> unit]} {
            set unit [regsub {\[\d+\]$} $unit ""]
        }
        dict incr units $unit
    }
    set unit_text {}
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
        if {[llength $unit_text] == 5} {
            lappend unit_text "[expr {[dict size $units] - 5}] more units"
            break
        }
        lappend unit_text "$unit $count"
    }
    say "$label: $group: [llength $cells] registers, [dict size $endpoints] endpoints ([join $unit_text {, }]), $pairs start-end pairs"

    # Check that every matrix bit reaches every lane
    if {$group eq "matrix"} {
        set lanes [lsearch -all -inline -regexp [dict keys $units] {^lane_}]
        set short 0
        dict for {name ends} $ends_of {
            set reached [dict create]
            foreach end $ends {
                dict set reached [lindex [split [get_full_name $end] .] 0] 1
            }
            foreach lane $lanes {
                if {![dict exists $reached $lane]} {
                    incr short
                    break
                }
            }
        }
        if {[llength $lanes] < 2} {
            lappend problems "matrix: endpoints in [llength $lanes] rotator lanes, 2 expected"
        }
        if {$short} {
            lappend problems "matrix: $short bits do not reach every lane"
        }
        say "$label: matrix: [expr {[dict size $ends_of] - $short}] of [dict size $ends_of] bits reach all [llength $lanes] lanes ([join $lanes {, }])"
    }

    # Count the registers that the valid enables
    if {$group eq "adv"} {
        set gates 0
        set gated [dict create]
        set direct [dict create]
        dict for {name end} $endpoints {
            set cell [get_cells -quiet -of_objects $end]
            if {$cell eq ""} {
                continue
            }
            set cell_name [get_full_name $cell]
            if {[dict exists $register_names $cell_name]} {
                if {[get_name $end] ne "SI"} {
                    dict set direct $cell_name 1
                }
                continue
            }
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {![llength [get_property [lindex $outputs 0] clocks]]} {
                continue
            }

            # Follow the gated clock through the tree's buffers and inverters
            incr gates
            set frontier $outputs
            while {[llength $frontier]} {
                set next {}
                foreach pin $frontier {
                    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                        set load_cell [get_cells -of_objects $load]
                        set load_name [get_full_name $load_cell]
                        if {[dict exists $register_names $load_name]} {
                            dict set gated $load_name 1
                            continue
                        }
                        set library_cell [get_lib_cells -quiet -of_objects $load_cell]
                        if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
                            lappend next {*}[get_pins -of_objects $load_cell -filter "direction == output"]
                        }
                    }
                }
                set frontier $next
            }
        }
        set outside 0
        dict for {cell_name value} $direct {
            if {![dict exists $gated $cell_name]} {
                incr outside
            }
        }
        say "$label: adv: $gates clock gates enable [dict size $gated] registers, and the valid reaches the data input of\
            [dict size $direct] registers, $outside of them not behind these gates"
    }

    # Time every endpoint from the group's registers
    set path_ends [find_timing_paths -from $starts -path_delay $delay -unconstrained -group_path_count 1000000 -endpoint_path_count 1]
    set slack_of [dict create]
    set unconstrained_ends [dict create]
    set path_delays 0
    set worst ""
    foreach path_end $path_ends {
        set end [get_full_name [get_property $path_end endpoint]]
        if {[$path_end is_unconstrained]} {
            dict set unconstrained_ends $end 1
            continue
        }
        if {[$path_end is_path_delay]} {
            incr path_delays
        }
        set slack [get_property $path_end slack]
        if {![dict exists $slack_of $end] || $slack < [dict get $slack_of $end]} {
            dict set slack_of $end $slack
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end startpoint]] $end]
        }
        if {![dict exists $endpoints $end]} {
            dict set endpoints $end [get_property $path_end endpoint]
        }
    }

    # Sort the endpoints without a timed path
    # An endpoint whose checks the mode's case analysis switches off is only counted.
    # One with a live check but no path is untimed, for example under a false path or
    # with a launch clock that does not arrive.
    set untimed {}
    set unconstrained {}
    set disabled 0
    set switched_off {}
    dict for {name end} $endpoints {
        if {[dict exists $slack_of $name]} {
            continue
        }
        if {[dict exists $unconstrained_ends $name]} {
            lappend unconstrained $name
            continue
        }
        set live 0
        set constant 0
        set user 0
        foreach edge [get_timing_edges -to $end] {
            if {[lsearch -exact $check_roles [$edge role]] < 0} {
                continue
            }
            if {[$edge is_disabled_constraint]} {
                incr user
            } elseif {[$edge is_disabled_constant] || [$edge is_disabled_cond_default]} {
                incr constant
            } else {
                incr live
            }
        }
        if {$user} {
            lappend switched_off $name
        } elseif {!$live && $constant} {
            incr disabled
        } else {
            lappend untimed $name
        }
    }
    if {[llength $unconstrained]} {
        lappend problems "$group: [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
    }
    if {[llength $untimed]} {
        set unclocked_ends 0
        foreach name $untimed {
            set cell [get_cells -quiet -of_objects [dict get $endpoints $name]]
            if {$cell ne "" && ![sees_rising_clock $cell]} {
                incr unclocked_ends
            }
        }
        set unclocked_starts 0
        foreach cell $cells {
            if {![sees_rising_clock $cell]} {
                incr unclocked_starts
            }
        }
        lappend problems "$group: [llength $untimed] endpoints without a timed path, such as [lindex $untimed 0],\
            and no rising clock edge reaches $unclocked_starts of [llength $cells] group registers and $unclocked_ends of these endpoints"
    }
    if {[llength $switched_off]} {
        lappend problems "$group: [llength $switched_off] endpoints with checks disabled by set_disable_timing, such as [lindex $switched_off 0]"
    }
    if {$path_delays} {
        lappend problems "$group: $path_delays endpoints timed against set_max_delay or set_min_delay"
    }

    # Match every exception against every start-end pair
    # An exception covers a pair when its -from names the start, its cell or its launch
    # clock, each -through set holds a pin in the fanout of the one before, and its -to
    # names the end, its cell or its capture clock. Every exception is matched on the
    # structure, whatever it was set for (setup or hold), so a false path that hides its
    # own paths from the timer is still found.
    set covered [dict create]
    set excepted_by {}
    foreach exception $exceptions {
        set count 0
        foreach pin $starts {
            set start_name [get_full_name $pin]
            if {![matches [dict get $exception from_keys] [pin_keys $pin]]} {
                continue
            }
            set ends [dict get $ends_of $start_name]
            if {[llength [dict get $exception through_keys]]} {
                set current [list $pin]
                foreach through [dict get $exception through_keys] {
                    set reached {}
                    foreach candidate [concat $current [get_fanout -from $current -flat -trace_arcs all]] {
                        if {[dict exists $through "pin [get_full_name $candidate]"]} {
                            lappend reached $candidate
                        }
                    }
                    set current $reached
                    if {![llength $current]} {
                        break
                    }
                }
                if {![llength $current]} {
                    continue
                }
                set beyond [dict create]
                foreach end [get_fanout -from $current -endpoints_only -flat -trace_arcs all] {
                    dict set beyond [get_full_name $end] 1
                }
                set kept {}
                foreach end $ends {
                    if {[dict exists $beyond [get_full_name $end]]} {
                        lappend kept $end
                    }
                }
                set ends $kept
            }
            foreach end $ends {
                if {[matches [dict get $exception to_keys] [pin_keys $end]]} {
                    incr count
                    dict set covered "$start_name [get_full_name $end]" 1
                }
            }
        }
        if {$count} {
            lappend excepted_by "[dict get $exception text] ($count pairs)"
        }
    }
    foreach text $excepted_by {
        say "$label: $group: under $text"
    }
    if {[dict size $covered]} {
        set problems [linsert $problems 0 "$group: [dict size $covered] start-end pairs under exceptions: [join $excepted_by {, }]"]
    }

    # Report the group
    set timed [dict size $slack_of]
    set kind [dict get {max setup min hold} $delay]
    if {$timed} {
        lassign $worst slack worst_start worst_end
        say "$label: $group: worst $kind slack [format %.1f $slack] ps, $worst_start -> $worst_end"
        if {$slack < 0} {
            lappend problems "$group: negative $kind slack [format %.1f $slack] ps at $worst_end"
        }
    } else {
        lassign {0 - -} slack worst_start worst_end
    }
    say "$label: $group: $timed endpoints timed, [llength $unconstrained] unconstrained, [llength $untimed] without a timed path, $disabled switched off by case analysis, [dict size $covered] pairs under an exception ([expr {[clock milliseconds] - $started}] ms)"
    say "result [list group $group starts [llength $starts] endpoints [dict size $endpoints] pairs $pairs timed $timed \
        excepted [dict size $covered] slack $slack worst_start $worst_start worst_end $worst_end problems $problems]"
}
exit 0
