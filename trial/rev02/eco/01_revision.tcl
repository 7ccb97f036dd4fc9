# Trial revision 0x02: ID[15:8] from 0x01 to 0x02
# ID[8] moves to its tie-low cell and ID[9] to its tie-high cell (flow/eco.tcl, eco_revision).
eco_revision 0 0
eco_revision 1 1
