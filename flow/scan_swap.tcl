# eldfell-pce scan flip-flops

source [file dirname [info script]]/common.tcl

read_db $build_dir/2_1_floorplan.odb
source $platform_dir/liberty_suppressions.tcl
read_corners

set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flip-flop for its scan twin of the same size and Vt
# DFFHQN and SDFH share CLK, D and QN, so the function is kept while SE is low. The twin
# has two more pins, so it is a new instance under the old name. Flops with an
# asynchronous reset have no twin and stay out of the chains.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
        if {[regexp {^DFF} $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        utl::error FLW 30 "no scan twin for $name"
    }
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename "${instance_name}_unscanned"
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    incr swapped
}
puts "Scan: $swapped flops swapped, [llength $kept] without a twin"
foreach line $kept {
    puts "  not scanned: $line"
}

write_db $build_dir/2_2_scan_swap.odb
