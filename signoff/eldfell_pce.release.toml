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
# outline keep what detailed routing gave them. In r21 leaf 20 of clk_rotator_second read
# 60.8 to 61.2 ps of clock slew at SS on five registers after routing, and the hold stage
# gave them a buffer of its own; it prints each register that it moves (Clock slew: lines),
# and those are the registers listed here.
[frozen]
start = "build/flow/5_2_route.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
except = [
    "clock_split_buffer_*",
    "lane_second.output_component[1].result[9]$_DFF_P_",
    "lane_second.output_component[3].partial[13]$_DFF_P_",
    "lane_second.output_component[3].partial[14]$_DFF_P_",
    "lane_second.output_component[3].partial[36]$_DFF_P_",
    "lane_second.output_component[3].partial[58]$_DFF_P_",
]
reason = "hold repair after detailed routing may only add buffers and route the nets that they cut; a clock buffer of its own (clock_split_buffer_*) for the registers whose clock slew the routed leaf made too slow, and the move of those registers to it, are the one change it may make to the tree"

# Faults of the bench's own checks
[[fault]]
patch = "tests/faults/status_core_reset_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_sticky_bit5.patch"
fails = "bench"
