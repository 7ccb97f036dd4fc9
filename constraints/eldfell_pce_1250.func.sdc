# eldfell-pce functional mode, 1,250 MHz grade

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty files.

# core_clk, 1,250 MHz
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# apb_clk, 100 MHz, asynchronous to core_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Scan enable is held low in functional operation by the chip's test controller.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has a typical view only, so its arcs carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Sample input, west edge
set sample_inputs [get_ports {din_valid din_data[*]}]
set_input_delay {*}$core_outside -max 355 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs

# Sample output, east edge
set sample_outputs [get_ports {dout_valid dout_data[*]}]
set_output_delay {*}$core_outside -max 400 $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, south edge
# They carry no data in functional operation. They keep the sample ports' budgets so that
# the paths into and out of the chains stay timed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 355 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 355 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 400 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# Crossings between the clocks
# Every path from core_clk to apb_clk ends on a synchronizer's first stage or on data held
# while a synchronized acknowledge qualifies it, so only its delay is bounded, to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The same crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Every path from apb_clk to core_clk ends on the request synchronizer or on shadow registers,
# which are held while the synchronized request is high, so only its delay is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The same crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Resets
# Both resets are asserted asynchronously and reach only the reset synchronizers, which
# release them on their own clock, so their delay is bounded to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
