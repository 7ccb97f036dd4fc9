# Instance boxes for the layout picture

read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# Write the die, then one box a placed instance with its unit, then one box a spare cluster
# (its cells' bounding box grown by 0.8 um, so that it shows at the picture's scale)
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {^spare_(\d+)_} $name -> cluster]} {
        if {[info exists spare($cluster)]} {
            lassign $spare($cluster) x0 y0 x1 y1
            set spare($cluster) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            set spare($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
    }
    if {[$master isBlock]} {
        set unit sram
    } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    } elseif {[string first . $name] > 0} {
        set unit [lindex [split $name .] 0]
    } else {
        set unit top
    }
    puts $out "$unit [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
set grow [expr {0.8 * $units}]
foreach cluster [lsort [array names spare]] {
    lassign $spare($cluster) x0 y0 x1 y1
    puts $out "spare [expr {($x0 - $grow) / double($units)}] [expr {($y0 - $grow) / double($units)}] [expr {($x1 + $grow) / double($units)}] [expr {($y1 + $grow) / double($units)}]"
}
close $out
puts "layout_boxes: wrote $::env(BOXES)"
