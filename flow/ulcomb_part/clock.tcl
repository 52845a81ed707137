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

# Clock tree, in LVT to keep the insertion delay short, so that the 5% derates cost
# little. Skew is bounded because every port register must sit within 30 ps of the
# mean arrival; the slew aim leaves room under the 60 ps limit at the typical corner.
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 45
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc [flow_env PART_SDC]
set_propagated_clock [all_clocks]
free_scan_enable scan_en clk
estimate_parasitics -placement

# setup, then hold at both corners
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin 10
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
