# Trial change: STATUS bit 1 reads DEFAULTS inverted
# A spare inverter goes between the last stage of the DEFAULTS synchronizer and the read
# logic that its output feeds. The scan chain keeps the flop's own output: a load on a scan
# flop's SI pin stays where it is, and so does a buffer that feeds only SI pins (the hold
# stage put one there in r20). The change stops if the output reaches the chain through any
# other cell.
set flop [eco_inst {regfile.defaults_synchronizer.data_out$_DFF_P_}]
set output [[$flop findITerm QN] getNet]
set loads {}
foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $flop || ($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]])} {
        continue
    }
    set scan_loads 0
    set other_loads 0
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            foreach next [[$other getNet] getITerms] {
                if {[$next isOutputSignal]} {
                    continue
                }
                if {[[$next getMTerm] getName] eq "SI"} {
                    incr scan_loads
                } else {
                    incr other_loads
                }
            }
        }
    }
    if {$scan_loads && !$other_loads && [string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    if {$scan_loads} {
        utl::error FLW 98 "ECO: [$inst getName] carries the DEFAULTS synchronizer to a scan input"
    }
    lappend loads $inst $pin
}
if {![llength $loads]} {
    utl::error FLW 99 "ECO: the DEFAULTS synchronizer feeds no read logic"
}
lassign [$flop getLocation] x y
set inverter [eco_spare INV [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
eco_connect $inverter A [$output getName]
eco_connect $inverter Y eco_defaults_inverted
foreach {inst pin} $loads {
    eco_connect $inst $pin eco_defaults_inverted
}
