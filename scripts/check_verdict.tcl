# eldfell-pce: one verdict line of an own check written in Tcl
#
# Sourced by scripts/check_floorplan.tcl and scripts/check_spares.tcl. Each item prints
# "ok" or "FAIL", its name padded to verdict_width (set by the check before it sources this
# file) and its detail; a failed item counts in failures, which the check reads at its end.

set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-*s %s" [expr {$ok ? "ok" : "FAIL"}] $::verdict_width $name $detail]
    if {!$ok} {
        incr ::failures
    }
}
