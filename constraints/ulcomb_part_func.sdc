# Partition, functional mode (ps, fF)

# core clock
create_clock -name clk -period 678.168 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is timed in its own mode, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]

source constraints/ulcomb_part_io.sdc

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample bus and partial sums, west and east edges
set_input_delay {*}$outside -max 450 [get_ports {smp_in_* psum_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {smp_in_* psum_in_*}]
set_output_delay {*}$outside -max 450 [get_ports {smp_out_* psum_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {smp_out_* psum_out_*}]

# weight write port, north edge
set_input_delay {*}$outside -max 400 [get_ports {wr_valid wr_antenna* wr_layer* wr_group* wr_weight*}]
set_input_delay {*}$outside -min 0 [get_ports {wr_valid wr_antenna* wr_layer* wr_group* wr_weight*}]
set_output_delay {*}$outside -max 400 [get_ports wr_ready]
set_output_delay {*}$outside -min 0 [get_ports wr_ready]

# reset, registered once at the pin
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chain ends
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
