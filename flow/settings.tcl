# eldfell-pce flow settings

# Constraints
# The flow closes against the 1,250 MHz grade. The 1,125 MHz grade signs off on the same
# database with its own SDC.
set flow_constraints eldfell_pce_1250

# Floorplan
# Core area is the synthesized cell and macro area over the utilization, unless the
# outline is frozen here as {width height} in um. The outline was frozen with the RTL at
# the size that the frozen netlist gives (54.1% of the core).
set core_utilization 0.54
set core_aspect 1.5
set core_outline {147.204 98.010}
# A margin of 1.08 um keeps the rows on the M2 rail grid and the mirrored memories' M4
# pins on their tracks.
set core_margin 1.08

# Delay-line memories
# The row starts this share of the core width from the west edge.
set macro_master fakeregfile_128x64
set macro_orientation MX
set macro_row_start 0.5
set macro_channel 6.048
set macro_halo 1.08

# Top-level bus reservation on M7
set reserved_layer M7
set reserved_cut_layers {V6 V7}
set reserved_share 0.3334
set reserved_stripe_period 9.6

# Pins
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_length 0.192

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Clock tree
# Sinks per leaf cluster and its largest diameter in um
set clock_cluster_size 24
set clock_cluster_diameter 40

# A register farther than this from its leaf buffer, in um, gets a buffer of its own,
# shared with the far registers within the span of it.
set clock_leaf_reach 35.0
set clock_group_span 20.0

# Clock gates that take the clock earlier than the balanced latency, in ps
# The control branch holds the period counter, which starts the worst paths into the drift
# and coefficient units at 800 ps.
set clock_branch_advance {control_gate.gate 45}

# Hold repair on the routed block, in ps
set hold_repair_margin 10
set hold_repair_setup_margin 5

# Spare cells
# Each cluster holds this set in the main Vt, with one tie-low cell that ties every input.
# Clusters stand on a grid of this pitch in um over the core, moved out of the memory area.
# Every logic cell must have a cluster of each kind within the reach, in um; cells in the
# memories' pin channels, where no cluster fits, within the second reach (a channel's length
# and a little more).
set spare_cluster {INVx2 4 BUFx2 4 NAND2x1 4 NOR2x1 4 AOI21x1 2 OAI21x1 2 XOR2x1 2 SDFHx1 1 TIEHIx1 1 TIELOx1 1}
set spare_pitch {16.8 16.2}
set spare_reach {20.0 40.0}

# Scan chains by clock
set scan_chains {core_clk 8 apb_clk 1}

# Threshold voltages
set vt_main L
set vt_fast SL
set vt_fast_share_limit 0.25
set vt_fast_share_plan 0.20
# On the routed block a fast cell goes back to the main Vt while every path through it keeps
# this much setup slack at SS, in ps (sign-off's target is 5 ps).
set vt_recovery_margin 15.0
# The block's worst setup slack at SS after the recovery, in ps, unless it was lower before
set vt_recovery_floor 12.0
# On the routed block every path under this setup slack at SS gets fast cells, in ps
set vt_speedup_target 10.0
# The slow Vt, tried on the routed block for main cells with this much setup slack at SS, in ps
set vt_slow R
set vt_slow_slack 80.0

# Placement
set place_density_margin 0.10
set placed_utilization_limit 0.70
