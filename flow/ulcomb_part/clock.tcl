# Partition clock tree and repair

source flow/common/setup.tcl
source flow/ulcomb_part/config.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_db [flow_env PLACED_ODB]
read_sdc [flow_env PART_SDC]
set_platform_rc
dont_use_cells
load_layout_hooks
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]

free_scan_enable scan_en clk

# Write-data registers, found from each bank's wd_in pins
set write_data_flops {}
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
    foreach pin [get_pins -of_objects $bank -filter "direction == input && name =~ wd_in*"] {
        foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
            if {[string match SDF* [get_property $cell ref_name]]} { dict set write_data_flops [get_full_name $cell] $cell }
        }
    }
}
set write_data_bits [expr {16 * 48}]
if {[dict size $write_data_flops] != $write_data_bits} {
    error "clock: [dict size $write_data_flops] write-data registers found, $write_data_bits expected"
}

# The memory model asks 50 ps of hold on wd_in at every corner, and a write-data register
# reaches its bank through one inverter. On a balanced tree each bit then needed a chain
# of about three hold buffers. Their clock is built 80 ps late at the slow corner
# instead (about 45 ps at the fast corner), and wd_in keeps over 200 ps of setup slack.
set write_data_lag 80
set_clock_latency $write_data_lag [get_pins -of_objects [dict values $write_data_flops] -filter "name == CLK"]

# Clock tree, in LVT to keep the insertion delay short, so that the 5% derates cost
# little. Skew is bounded because every port register must sit within 30 ps of the
# mean arrival; the slew aim leaves room under the 60 ps limit at the typical corner.
# The tree builds the write-data registers' lag and then drops the latency.
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 45
set tree_options {}
if {[info commands clock_tree_latency_options] ne ""} { set tree_options [clock_tree_latency_options] }
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$tree_options
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc [flow_env PART_SDC]
set_propagated_clock [all_clocks]
free_scan_enable scan_en clk
estimate_parasitics -placement

# setup, then hold at both corners, with the delay cells open to hold repair alone.
# Hold repair keeps 10 ps of setup in hand: the delay cells come in coarse steps, and
# without it an input port took an HB4 cell and missed setup by 3.8 ps once routed.
repair_timing -setup -skip_pin_swap -setup_margin 10

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# functional mode for the reports
set_case_analysis 0 [get_ports scan_en]
report_stage_timing [flow_env STAGE_DIR] clock
report_clock_skew > [flow_env STAGE_DIR]/clock.skew.rpt
report_design_area

global_connect
save_stage [flow_env STAGE_DIR] $part_top
