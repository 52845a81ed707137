# ulcomb_top, functional mode (times in ps, loads in fF)

# Core clock, 1474.56 MHz
create_clock -name clk -period 678.168 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, 100 MHz
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Mode pins
# Both are held low in functional operation, which closes the reset bypass
# and keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Antenna samples
set fft_in [get_ports {fft_data[*] fft_valid fft_first fft_symbol}]
set_input_delay {*}$core -max 270 $fft_in
set_input_delay {*}$core -min 0 $fft_in

# Layer stream
set lyr_out [get_ports {lyr_data[*] lyr_valid lyr_layer[*] lyr_first}]
set_output_delay {*}$core -max 340 $lyr_out
set_output_delay {*}$core -min 0 $lyr_out

# Weight sections
set bfw_in [get_ports {bfw_tdata[*] bfw_tkeep[*] bfw_tlast bfw_tvalid}]
set_input_delay {*}$core -max 305 $bfw_in
set_input_delay {*}$core -min 0 $bfw_in
set_output_delay {*}$core -max 305 [get_ports bfw_tready]
set_output_delay {*}$core -min 0 [get_ports bfw_tready]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan ports
# They carry no data while scan_en is low, but the flops and the last
# partition still drive them, so they keep a budget of half a cycle.
set_input_delay {*}$core -max 339 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 339 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n and presetn only reach the first stage of their own reset
# synchronizer here. Each gets a zero delay on its bare clock, not at the mean
# arrival, so that the bound of one period counts from the pin like the
# capture side, whose latency it ignores; hold is not checked.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 678 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The configuration and status words are held by a toggle handshake until
# the far side has sampled its two-stage synchronizer, so one core period
# bounds every crossing path and its hold check is not needed.
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
