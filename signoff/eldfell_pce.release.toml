# eldfell-pce sign-off: the release's design, files, views and frozen start

design = "design.json"

[files]
synth = "build/flow/orfs/results/asap7/eldfell_pce/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Committed hand-off views, equal to the ones that make views builds
[[rebuilt]]
committed = "views/eldfell_pce.lef"
built = "build/flow/views/eldfell_pce.lef"

[[rebuilt]]
committed = "views/eldfell_pce.*.lib"
built = "build/flow/views/eldfell_pce.*.lib"

# Repair on the routed block
# The stage adds delay cells on the paths that miss the hold margin and a clock buffer for
# any registers whose clock slew is too slow, legalizes only them and routes the changed
# nets. Every other cell, the rest of the clock tree, the ports and the outline keep what
# detailed routing gave them.
[frozen]
start = "build/flow/5_2_route.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
except = ["clock_split_buffer_*"]
reason = "hold repair after detailed routing may only add buffers and route the nets that they cut; a clock buffer of its own for the registers that the tree left on a long leaf wire (clock_split_buffer_*) is the one change it may make to the tree"
