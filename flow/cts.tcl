# eldfell-pce clock tree

source [file dirname [info script]]/common.tcl

read_db $build_dir/3_4_place.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics
set_cell_rules
read_constraints func
free_scan_enable

set block [ord::get_db_block]

# Take the memories' clock pins off their nets
# The tree builder would put them on a macro tree of their own, clocked well ahead of the
# flops; they go onto the register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend memory_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# The spare flops are sinks of core_clk too; the tree builder moves their clock pins, which
# dont_touch forbids, so it is lifted for the build
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_SDFH_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}

# Build the tree from the core_clk and apb_clk pins
# Dummy loads are off, since the tree builder finds no master for its dummy inverter here (CTS-0118).
# Left to itself, the builder clustered the large nets by 10 to 30 sinks and drove its branch
# points with BUFx12f, so the tree held a trunk buffer for every 1.6 leaves and took 5.2 mW
# (run r13). Clusters of up to 24 sinks within 40 um and trunk buffers no larger than BUFx8
# took the tree to 3.8 mW on r13's placement, at the same slack and hold buffer count.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$vt_main -buf_list [list BUFx4f_ASAP7_75t_$vt_main BUFx8_ASAP7_75t_$vt_main] \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -dont_use_dummy_load
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# Find the leaf nets of a clock branch
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
                incr buffers
            }
        }
        if {!$buffers || [llength [$net getITerms]] > $buffers + 1} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Give each memory a clock buffer of its own beside its pins
# The buffer is a sibling of the nearest leaf buffer on the memory's own branch, and sits
# at the east end of the row that the floorplan opened at the foot of the pin channel.
# Hung on the leaf net itself, the four memory pins and the wire to them slowed that net's
# edges to 154 ps at TT (run r07). The buffer and its net get different names, since a
# netlist reader takes one name for both a net and a cell as a clash.
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt_main]
set memory_pins {}
foreach {iterm net} $memory_clocks {
    dict lappend memory_pins [list [[$iterm getInst] getName] [$net getName]] $iterm $net
}
dict for {key pins} $memory_pins {
    lassign $key name
    set net [lindex $pins 1]
    set row_name memory_clock_row_[regsub -all {[^A-Za-z0-9]+} $name _]
    set row_box ""
    foreach row [$block getRows] {
        if {[$row getName] eq $row_name} {
            set row_box [$row getBBox]
        }
    }
    if {$row_box eq ""} {
        utl::error FLW 32 "no clock buffer row in the pin channel of $name"
    }
    set buffer_x [expr {[$row_box xMax] - [$clock_buffer getWidth]}]
    set buffer_y [$row_box yMin]
    set best $net
    set best_distance 1e18
    foreach leaf [leaf_nets $net] {
        set driver [[$leaf getFirstOutput] getInst]
        set driver_box [$driver getBBox]
        set distance [expr {abs([$driver_box xMin] - $buffer_x) + abs([$driver_box yMin] - $buffer_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set driver [[$best getFirstOutput] getInst]
    set parent $best
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
    }
    set label [regsub -all {[^A-Za-z0-9]+} "$name [$net getName]" _]
    set buffer [odb::dbInst_create $block $clock_buffer memory_clock_buffer_$label]
    set memory_net [odb::dbNet_create $block memory_clock_$label]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $memory_net
    foreach {pin pin_net} $pins {
        $pin connect $memory_net
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus FIRM
    puts "Clock: $name on memory_clock_$label, driven from [$parent getName]"
}

# Time with the built tree
# Port budgets now count from the registers' mean arrival.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
free_scan_enable
estimate_parasitics -placement
report_corners "clock tree"

# Join the gates of the early branches higher up their chain
# The latency balancer delays every gated branch to the latest one. The branches in
# clock_branch_advance launch into other units, such as the period counter into every
# step of the drift and coefficient units, so their gate takes the clock from the net up
# its chain whose arrival comes closest to the advance. Buffers left without a load go.
set chains {}
foreach {gate advance} $clock_branch_advance {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        utl::error FLW 36 "no clock gate $gate"
    }
    set clock_pin [$inst findITerm CLK]
    set arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
    set target [expr {$arrival - $advance}]
    set net [$clock_pin getNet]
    set best $net
    set best_arrival $arrival
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set buffer [$driver getInst]
        lappend chains [$buffer getName]
        set net [[$buffer findITerm A] getNet]
        set net_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        if {abs($net_arrival - $target) < abs($best_arrival - $target)} {
            set best $net
            set best_arrival $net_arrival
        }
        if {$net_arrival < $target} {
            break
        }
    }
    if {$best ne [$clock_pin getNet]} {
        $clock_pin disconnect
        $clock_pin connect $best
    }
    puts [format "Clock branch: %s joins %s, %.1f ps earlier (planned %.1f)" $gate [$best getName] \
        [expr {$arrival - $best_arrival}] $advance]
}
set removed 1
while {$removed} {
    set removed 0
    foreach name [lsort -unique $chains] {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} {
            continue
        }
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            puts "Clock branch: $name has no load left and is removed"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            set removed 1
        }
    }
}
read_constraints func
free_scan_enable
estimate_parasitics -placement
report_corners "clock branch advance"

# Repair setup at the slow corner and hold at the fast one
unset_dont_use [get_lib_cells *_ASAP7_75t_$vt_fast]
repair_timing -setup -repair_tns 100
limit_fast_vt
set_dont_use [get_lib_cells *_ASAP7_75t_$vt_fast]
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement {60 60}
check_placement

# Give far registers a leaf of their own
# The tree builder clusters no gated net of under 200 sinks, and the H-tree then leaves a
# few registers far from their leaf buffer; others end up far from it once repair and
# legalization have moved cells in the memories' pin channels. In r13 four delay-line
# registers hung 64 to 79 um from their leaf and read 60.2 ps of clock slew at TT against
# 60 after routing. Registers far from their leaf are grouped by place, each group gets a
# buffer at its center, and only the new buffers are legalized.
source $project_root/flow/clock_split.tcl
set far {}
foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$inst isDoNotTouch] || ![string match {*DF*} [[$inst getMaster] getName]]} {
        continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        continue
    }
    set driver [$output getInst]
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $clock_leaf_reach} {
        puts [format "Clock leaf: %s %.1f um from %s" [get_full_name $pin] $distance [$driver getName]]
        lappend far $pin
    }
}
set locked [lock_placed]
puts "Clock leaf: [split_clock_pins [clock_pin_groups $far $clock_group_span] clock_leaf] buffers for registers beyond $clock_leaf_reach um"
detailed_placement -max_displacement {60 60}
unlock $locked

check_placement
global_connect

check_supplies
check_constrained
report_clock_skew
report_corners "clock tree repair"

write_db $build_dir/4_cts.odb
