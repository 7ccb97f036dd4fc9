# eldfell-pce: the bounding box of the memories
#
# Shared by the spare stage (flow/spares.tcl), which keeps cluster centers out of it, and the
# spare check (scripts/check_spares.tcl), which gives the cells inside it, in the memories'
# pin channels, a reach of their own.

# Returns {x_min y_min x_max y_max} in database units, or {} for a block without memories
proc memory_box {block} {
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$memories eq ""} {
                set memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lassign $memories mx0 my0 mx1 my1
                set memories [list [expr {min($mx0, [$box xMin])}] [expr {min($my0, [$box yMin])}] \
                    [expr {max($mx1, [$box xMax])}] [expr {max($my1, [$box yMax])}]]
            }
        }
    }
    return $memories
}
