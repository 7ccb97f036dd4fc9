# Cell leakage at SS

source [file dirname [file dirname [file normalize [info script]]]]/flow/common.tcl

foreach variable {DB ACTIVITY LEAKAGE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "power-leakage: FAIL: $variable is not set"
        exit 1
    }
}
foreach file [list $::env(DB) $::env(ACTIVITY)] {
    if {![file readable $file]} {
        puts "power-leakage: FAIL: cannot read $file"
        exit 1
    }
}

# Read the SS views of the three flavours and the database
foreach file [corner_libraries SS {LVT SLVT RVT}] {
    read_liberty $file
}
read_liberty $macro_lib
read_db $::env(DB)
puts "power-leakage: read [llength [sta::network_leaf_instances]] instances"

# Set the workload's pin activities
# The state-dependent leakage tables weigh each state by the duty of its pins. The file
# keeps its figures in the namespace ::so, which it expects to exist.
namespace eval ::so {}
source $::env(ACTIVITY)

# Count the pins that the file annotated
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
    }
}
puts "power-leakage: annotated $annotated of $pins connected pins"

# Write the leakage of every instance
set table [open $::env(LEAKAGE).new w]
puts $table "instance\tcell\tleakage_w"
set count 0
foreach instance [sta::network_leaf_instances] {
    set leakage -
    if {[$instance liberty_cell] ne "NULL"} {
        set leakage [lindex [sta::instance_power $instance [sta::cmd_scene]] 2]
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] $leakage] \t]
    incr count
}
close $table
file rename -force $::env(LEAKAGE).new $::env(LEAKAGE)
puts "power-leakage: wrote $count instances to $::env(LEAKAGE)"
