# eldfell-pce power grid

source [file dirname [info script]]/common.tcl

read_db $build_dir/2_2_scan_swap.odb
source $platform_dir/liberty_suppressions.tcl
read_corners
set_parasitics

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the kept part of M7 between the reserved stripes
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend stripes [list [$box xMin] [$box xMax]]
    }
}
set stripes [lsort -integer -index 0 $stripes]
if {[llength $stripes] < 2} {
    utl::error FLW 40 "the floorplan holds [llength $stripes] reserved $reserved_layer stripes"
}
set period [expr {[lindex $stripes 1 0] - [lindex $stripes 0 0]}]
set kept_centre [expr {([lindex $stripes 0 1] + [lindex $stripes 1 0]) / 2}]

# One VDD and one VSS M7 strap in the middle of each kept region, both on tracks
set strap_width 0.544
set strap_spacing 0.096
set core_left [[$block getCoreArea] xMin]
set pair_left [expr {$kept_centre - round(($strap_width + $strap_spacing / 2) * $dbu)}]
set m7_offset [expr {double(($pair_left - $core_left) % $period) / $dbu}]
set m7_pitch [expr {double($period) / $dbu}]

# Core grid: rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9 with the pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset puts one VSS and VDD pair into every memory's pin channel, clear of the
# memories' halos, where it feeds the rails of the channel's clock buffer row.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.942
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# Vias between the layers
# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories: dense M5 straps over their M4 supply pins
# Each memory draws 4 mW through its own pins. With only the core's M5 straps, one or two
# cross a memory, and the drop there reached 2.4% (run r07).
define_pdn_grid -name memories -macro -cells $macro_master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check that no supply shape entered a reserved stripe
set intruders 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia]} {
                continue
            }
            if {[$layer getName] ni [concat $reserved_layer $reserved_cut_layers]} {
                continue
            }
            foreach stripe $stripes {
                if {[$wire xMin] < [lindex $stripe 1] && [$wire xMax] > [lindex $stripe 0]} {
                    incr intruders
                }
            }
        }
    }
}
if {$intruders} {
    utl::error FLW 41 "$intruders supply shapes lie in the reserved $reserved_layer stripes"
}
puts [format "M7 straps every %.3f um from %.3f um, clear of the reserved stripes" $m7_pitch $m7_offset]

check_supplies
write_db $build_dir/2_3_pdn.odb
