# Common set-up of every stage

set project_root [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [file normalize $::env(FLOW_BUILD)]
source $project_root/flow/settings.tcl
source $project_root/flow/names.tcl

# Kit views
set library_dir $platform_dir/lib/NLDM
set technology_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
# The slow Vt's cells, which the Vt recovery on the routed block adds to the database
set slow_vt_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $library_dir/$macro_master.lib

# The flavours are those of the database that is read, or those named. The slow Vt (RVT)
# enters with the Vt recovery on the routed block; earlier stages neither read nor use it.
proc corner_libraries {corner {flavours {}}} {
    global library_dir
    if {![llength $flavours]} {
        set flavours {LVT SLVT}
        if {[ord::get_db_block] ne "NULL" && [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ne "NULL"} {
            lappend flavours RVT
        }
    }
    set files {}
    foreach vt $flavours {
        foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend files $library_dir/asap7sc7p5t_[format $family $vt $corner]
        }
    }
    return $files
}

# Read the two timing corners
# The memory has a typical view only, read at both corners and derated in the SDC.
proc read_corners {} {
    global macro_lib
    define_corners slow fast
    foreach {corner kit_corner} {slow SS fast FF} {
        foreach file [corner_libraries $kit_corner] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $macro_lib
    }
}

# Set wire parasitics and routing layers
# M8 and M9 get the extraction rules' resistance, which the platform leaves out. Clock
# wires are estimated as M5, which the tree uses, in place of the platform's average.
proc set_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
}

# Keep repair to the cells the flow may use
proc set_cell_rules {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

# Read a mode's SDC and stop on any name that matches nothing
proc read_constraints {mode {grade ""}} {
    global project_root flow_constraints
    if {$grade eq ""} {
        set grade $flow_constraints
    }
    set ::clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    set file constraints/$grade.$mode.sdc
    utl::teeStringBegin
    set failed [catch {source $project_root/$file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "$file: $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
    if {$unmatched} {
        utl::error FLW 2 "$file: $unmatched names match nothing"
    }
}

# Leave scan_en free in the flow
# Both sign-off modes hold scan_en by case analysis, which hides its net of over 4,000
# pins from repair. The flow frees it so that repair builds its buffer tree and fixes hold
# on the scan paths. The tester changes scan_en only between shift cycles: it arrives up to
# 4 ns after one edge of the 10 ns shift clock and is sampled at the next, which leaves the
# block 6 ns, the shift mode's scan port budget. Against the flow's core_clk period that
# is an input delay of the period less 6000 ps, so no exception is needed.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set outside [at_mean_arrival core_clk]
    set period [get_property [get_clocks core_clk] period]
    set_input_delay {*}$outside -max [expr {$period - 6000}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Report slack at both corners
proc report_corners {stage} {
    puts "Timing after $stage"
    report_checks -scenes slow -path_delay max -format slack_only -digits 1
    report_checks -scenes fast -path_delay min -format slack_only -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
}

# Hold the fast Vt to its plan
# Repair spends the fast Vt freely. The fast cells with the most slack go back to the main
# Vt until the share of the plan is met.
proc limit_fast_vt {} {
    global vt_fast vt_main vt_fast_share_plan vt_fast_share_limit
    set block [ord::get_db_block]
    set ranked {}
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} {
            continue
        }
        incr count
        if {![string match "*_ASAP7_75t_$vt_fast" $name]} {
            continue
        }
        set slack 1e9
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack [$inst getName] [regsub "_ASAP7_75t_${vt_fast}\$" $name "_ASAP7_75t_$vt_main"]]
    }
    set excess [expr {[llength $ranked] - int($vt_fast_share_plan * $count)}]
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        replace_cell [lindex $item 1] [lindex $item 2]
    }
    set fast [expr {[llength $ranked] - max(0, $excess)}]
    puts [format "Vt: %d of %d cells %s (%.1f%%, plan %.0f%%, limit %.0f%%)" $fast $count $vt_fast \
        [expr {100.0 * $fast / $count}] [expr {100 * $vt_fast_share_plan}] [expr {100 * $vt_fast_share_limit}]]
}

source $project_root/flow/gates.tcl
