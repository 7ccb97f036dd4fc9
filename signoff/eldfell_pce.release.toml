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
# The four registers are those that the tree left 64 to 79 um of wire from their leaf buffer
# in this build (run r13); the hold stage prints each register that it moves to a split buffer.
except = [
    "clock_split_buffer_*",
    "delay_line_y.write_word[20]$_DFF_P_",
    "delay_line_y.write_word[22]$_DFF_P_",
    "delay_line_y.write_word[25]$_DFF_P_",
    "delay_line_y.write_word[26]$_DFF_P_",
]
reason = "hold repair after detailed routing may only add buffers and route the nets that they cut; a clock buffer of its own (clock_split_buffer_*) for the registers that the tree left on a long leaf wire, and the move of those registers to it, are the one change it may make to the tree"

# Faults of the bench's own checks
[[fault]]
patch = "tests/faults/status_core_reset_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_sticky_bit5.patch"
fails = "bench"
