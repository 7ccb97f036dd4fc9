# eldfell-pce floorplan

source [file dirname [info script]]/common.tcl

# Read the synthesized netlist
read_lef $technology_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
source $platform_dir/liberty_suppressions.tcl
read_corners
read_verilog $::env(NETLIST)
link_design eldfell_pce
set_cell_rules
read_constraints func

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Size the core from the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $core_outline] == 2} {
    lassign $core_outline core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width [expr {sqrt($core_area * $core_aspect)}]
    set core_height [expr {$core_area / $core_width}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the outline and rows
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the memories and order them by name
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend memories [list [$inst getName] $inst]
    }
}
set memories [lsort -dictionary -index 0 $memories]
if {[llength $memories] != 4} {
    utl::error FLW 10 "expected four $macro_master instances, found [llength $memories]"
}

# Place one row flush with the south core edge, a pin channel west of each memory
# MX puts the pins at the west edge with the read data at the top.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set macro_master_object [[lindex $memories 0 1] getMaster]
set macro_width [expr {double([$macro_master_object getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_object getHeight]) / $dbu}]
set x [expr {$core_left + round($macro_row_start * $core_width / $site_width) * $site_width}]
foreach memory $memories {
    lassign $memory name inst
    set channel_left $x
    set x [expr {$x + $macro_channel}]
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation $macro_orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] [expr {[$box yMin] + [$site getHeight]}] \
        [$box xMin] [expr {[$box yMax] + round($macro_halo * $dbu)}]
    puts [format "Memory %s at %.3f %.3f %s, pin channel from %.3f" $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] $channel_left]
    set x [expr {double([$box xMax]) / $dbu}]
}
if {$x > $core_right - $macro_halo} {
    utl::error FLW 11 "the memory row ends at $x um, past the core's east edge"
}

# Insert tap and end cells, with rows cut around the memories
# The side halo is a whole pin channel, so no row is left inside a channel.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_channel -halo_width_y $macro_halo

# Open one row at the foot of each pin channel for the memory's clock buffer
# In MX the memory's clock pins lie 1.8 um above its south edge, so a buffer in the
# channel's lowest row drives them over a wire of a few um. The row keeps the power grid's
# macro halo from both memories, so its rails stay whole and meet the M5 straps that
# pdn.tcl puts in every channel. Blockages cover the row but for a tap at its west end and
# the buffer's place at its east end, to keep other cells out.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt_main]
set site_dbu [$site getWidth]
set halo_sites [expr {int(ceil($macro_halo * $dbu / $site_dbu))}]
set channel_left [expr {[[[lindex $memories 0 1] getBBox] xMin] - round($macro_channel * $dbu)}]
foreach memory $memories {
    lassign $memory name inst
    set box [$inst getBBox]
    set bottom [$box yMin]
    set top [expr {$bottom + [$site getHeight]}]
    set core_origin [$core xMin]
    set row_left [expr {$core_origin + int(ceil(double($channel_left - $core_origin) / $site_dbu)) * $site_dbu + $halo_sites * $site_dbu}]
    set sites [expr {([$box xMin] - $row_left) / $site_dbu - $halo_sites}]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    odb::dbRow_create $block memory_clock_row_$label $site $row_left $bottom R0 HORIZONTAL $sites $site_dbu
    set tap [odb::dbInst_create $block $tap_master memory_clock_tap_$label]
    $tap setLocation $row_left $bottom
    $tap setPlacementStatus LOCKED

    # Block the row around the tap and the buffer's place
    set buffer_left [expr {$row_left + $sites * $site_dbu - [$buffer_master getWidth]}]
    odb::dbBlockage_create $block $channel_left $bottom $row_left $top
    odb::dbBlockage_create $block [expr {$row_left + [$tap_master getWidth]}] $bottom $buffer_left $top
    odb::dbBlockage_create $block [expr {$buffer_left + [$buffer_master getWidth]}] $bottom [$box xMin] $top
    puts [format "Memory %s: clock buffer row from %.3f um, %d sites, buffer at %.3f um" $name \
        [expr {double($row_left) / $dbu}] $sites [expr {double($buffer_left) / $dbu}]]
    set channel_left [expr {[$box xMax]}]
}

# Reserve a third of the M7 tracks for buses that cross the block
# Stripes of whole tracks repeat at a fixed number of tracks across the die, each blocked
# on M7 and on the cut layers below and above it, so that no wire or via of the block
# lands there. The power grid puts its M7 straps between them.
set layer [$tech findLayer $reserved_layer]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
set die [$block getDieArea]
set track_count [llength $tracks]
set stripe_count [expr {max(1, round($die_width / $reserved_stripe_period))}]
set period [expr {$track_count / $stripe_count}]
set width [expr {int(ceil($reserved_share * $track_count / $stripe_count))}]
set first [expr {($track_count - $stripe_count * $period) / 2 + ($period - $width) / 2}]
set half_width [expr {[$layer getWidth] / 2}]
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
    set low [expr {$first + $stripe * $period}]
    set left [expr {[lindex $tracks $low] - $half_width}]
    set right [expr {[lindex $tracks [expr {$low + $width - 1}]] + $half_width}]
    foreach name [concat $reserved_layer $reserved_cut_layers] {
        odb::dbObstruction_create $block [$tech findLayer $name] $left [$die yMin] $right [$die yMax]
    }
}
puts [format "M7 reservation: %d stripes of %d tracks every %d tracks, %d of %d tracks (%.1f%%)" \
    $stripe_count $width $period [expr {$stripe_count * $width}] $track_count \
    [expr {100.0 * $stripe_count * $width / $track_count}]]

# Place the pins by edge
# Each group spreads evenly along its share of the edge, on the layer's tracks.
proc place_group {ports edge from to} {
    global block dbu die_width die_height pin_layer_west_east pin_layer_north_south pin_length
    set layer_name [expr {$edge in {west east} ? $pin_layer_west_east : $pin_layer_north_south}]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set positions [lsort -integer [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]]
    set span [expr {$edge in {west east} ? $die_height : $die_width}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set count [llength $ports]
    set index 0
    foreach port $ports {
        set target [expr {round(($from + ($to - $from) * ($index + 0.5) / $count) * $span * $dbu)}]
        set nearest [lindex $positions 0]
        foreach position $positions {
            if {abs($position - $target) < abs($nearest - $target)} {
                set nearest $position
            }
        }
        set along [expr {double($nearest) / $dbu}]
        switch $edge {
            west {set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width]}
            east {set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $width]}
            south {set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length]}
            north {set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length]}
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Sample input on the west edge, sample 0 south and sample 1 north
place_group [bus din_data 0 31] west 0.04 0.48
place_group {din_valid} west 0.48 0.52
place_group [bus din_data 32 63] west 0.52 0.96

# Sample output on the east edge, in the same order
place_group [bus dout_data 0 31] east 0.04 0.48
place_group {dout_valid} east 0.48 0.52
place_group [bus dout_data 32 63] east 0.52 0.96

# APB on the north edge
place_group [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 0 11] [bus apb_pwdata 0 31] \
    [bus apb_prdata 0 31] apb_pready apb_pslverr] north 0.05 0.95

# Clock, reset and scan on the south edge, core_clk near the middle west of the memories
set scan_ports {}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_group $scan_ports south 0.04 0.42
place_group {scan_en core_rst_n} south 0.42 0.46
place_group {core_clk} south 0.47 0.49

# Check the result
check_macros
set unplaced [lmap bterm [$block getBTerms] {expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
    utl::error FLW 12 "pins left unplaced: $unplaced"
}

write_db $build_dir/2_1_floorplan.odb
