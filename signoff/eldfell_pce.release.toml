# eldfell-pce sign-off: the release's design, files, views and frozen start

design = "$design"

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

# Repair and Vt recovery on the routed block
# The hold stage adds delay cells on the paths that miss the hold margin and a clock buffer
# for any registers whose clock slew is too slow, legalizes only them and routes the changed
# nets. The Vt recovery then changes the threshold voltage of cells in place, which changes
# neither their outline nor their pins. Every other cell, the clock tree, the ports and the
# outline keep what detailed routing gave them. In r15 the hold stage moved twelve registers
# of a routed clock leaf to a buffer of their own, which this section then excepted; since
# the tree stage feeds its split buffers from the leaf's input (aeb6f33), the hold stage of
# r16 moved none, so nothing is excepted. A build whose hold stage prints a "Clock slew:"
# line fails here until the moved registers are listed.
[frozen]
start = "build/flow/5_2_route.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]

# Faults of the bench's own checks
[[fault]]
patch = "tests/faults/status_core_reset_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_sticky_bit5.patch"
fails = "bench"
