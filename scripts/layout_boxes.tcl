# Instance boxes for the layout picture

read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# Write the die, then one box a placed instance with its unit
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set unit sram
    } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    } elseif {[string first . $name] > 0} {
        set unit [lindex [split $name .] 0]
    } else {
        set unit top
    }
    set box [$inst getBBox]
    puts $out "$unit [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $out
puts "layout_boxes: wrote $::env(BOXES)"
