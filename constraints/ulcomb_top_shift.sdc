# ulcomb_top, scan shift mode (times in ps, loads in fF)

# Tester clock on both clock pins, 100 MHz
# One tester clock drives clk and pclk, so the two are created with the same
# waveform and no exception between them. The chain junction from the pclk
# flops to the clk flops, behind its lockup latch, is then timed for setup
# and hold.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Mode pins
# Shift holds both high: every scan flop takes its scan input, every clock
# gate is open, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memory has a typical view only, so its delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan ports, half a tester cycle
set_input_delay {*}$core -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Functional ports, with their functional budgets
set fft_in [get_ports {fft_data[*] fft_valid fft_first fft_symbol}]
set_input_delay {*}$core -max 270 $fft_in
set_input_delay {*}$core -min 0 $fft_in

set lyr_out [get_ports {lyr_data[*] lyr_valid lyr_layer[*] lyr_first}]
set_output_delay {*}$core -max 340 $lyr_out
set_output_delay {*}$core -min 0 $lyr_out

set bfw_in [get_ports {bfw_tdata[*] bfw_tkeep[*] bfw_tlast bfw_tvalid}]
set_input_delay {*}$core -max 305 $bfw_in
set_input_delay {*}$core -min 0 $bfw_in
set_output_delay {*}$core -max 305 [get_ports bfw_tready]
set_output_delay {*}$core -min 0 [get_ports bfw_tready]

set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Asynchronous resets
# With test_mode high the resets bypass their synchronizers and reach the
# reset logic of every flop directly. The tester holds them steady while it
# shifts, so each is bounded to one tester cycle with no hold check; the zero
# input delay on the bare clock only makes their paths timed.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
