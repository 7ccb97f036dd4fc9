# eldfell-pce, 1,250 MHz speed grade of the flat ASAP7 macro: the specification's limits
# Same layout and cycle behaviour as the 1,125 MHz grade; only the core clock and what
# follows from it are tighter.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
# crossings between apb_clk and core_clk, and the reset inputs: one core period
max_delay_ns = 0.8

# core clock, functional: 1,250 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.027]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# sample input, west edge, from the pattern source
[[timing.port]]
name = "din_*"
modes = ["func"]
input_ns = [0.0, 0.355]

# sample output, east edge, to the serializer one partition away
[[timing.port]]
name = "dout_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# APB and configuration, north edge
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis assumption for each SRAM
[power]
macro_mw = { fakeregfile_128x64 = 4.0 }

# 2.5 GS/s per polarization at 1,250 MHz
[[goal]]
figure = "bench_gsps_per_pol"
min = 2.5

# input port to output port, zero programmed delay
[[goal]]
figure = "bench_latency_cycles"
max = 16

# outline fixed at RTL freeze: die 149.364 x 100.170 um, from 54% of the core
[[goal]]
figure = "die_area_um2"
max = 14962
