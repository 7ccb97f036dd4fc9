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

# Repair and Vt recovery on the routed block
# The hold stage adds delay cells on the paths that miss the hold margin and a clock buffer
# for any registers whose clock slew is too slow, legalizes only them and routes the changed
# nets. The Vt recovery then changes the threshold voltage of cells in place, which changes
# neither their outline nor their pins. Every other cell, the rest of the clock tree, the
# ports and the outline keep what detailed routing gave them. The tree stage splits registers far from their leaf, but in
# r15 leaf 18 of clk_rotator_first kept the wire to its split buffer in the memories' pin
# channels, and its twelve near registers read 59 to 74 ps of clock slew at SS after
# routing; the hold stage prints each register that it moves (Clock slew: lines).
[frozen]
start = "build/flow/5_2_route.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
except = [
    "clock_split_buffer_*",
    "lane_first.output_component[2].partial[106]$_DFF_P_",
    "lane_first.output_component[2].partial[150]$_DFF_P_",
    "lane_first.output_component[2].result[4]$_DFF_P_",
    "lane_first.output_component[3].pair_carry[17]$_DFF_P_",
    "lane_first.output_component[3].pair_carry[18]$_DFF_P_",
    "lane_first.output_component[3].pair_sum[17]$_DFF_P_",
    "lane_first.output_component[3].pair_sum[18]$_DFF_P_",
    "lane_first.output_component[3].partial[126]$_DFF_P_",
    "lane_first.output_component[3].partial[127]$_DFF_P_",
    "lane_first.output_component[3].partial[148]$_DFF_P_",
    "lane_first.output_component[3].result[5]$_DFF_P_",
    "lane_first.output_component[3].result[6]$_DFF_P_",
]
reason = "hold repair after detailed routing may only add buffers and route the nets that they cut, and the Vt recovery only swaps cells for their twins of another threshold voltage; a clock buffer of its own (clock_split_buffer_*) for the registers whose clock slew the routed leaf made too slow, and the move of those registers to it, are the one change it may make to the tree"

# Faults of the bench's own checks
[[fault]]
patch = "tests/faults/status_core_reset_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_sticky_bit5.patch"
fails = "bench"
