# Top routing on M2 to M7: global route, repair on routed estimates, fill, detailed route,
# repair on extracted parasitics, then the router's own extraction and timing

source flow/common/setup.tcl
source flow/ulcomb_top/clock_report.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_db [flow_env CLOCK_ODB]
set ::clock_tree_built 1
read_sdc [flow_env TOP_SDC]
source flow/ulcomb_top/crossing_hold.tcl
set_propagated_clock [all_clocks]
set_platform_rc
dont_use_cells
free_scan_enable scan_en clk
set dir [flow_env STAGE_DIR]
file mkdir $dir/reports

# global route
# M8 and M9 carry only the supply straps.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Fill, then detailed route. Each flavour needs its own fillers beside its cells.
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $dir/route.drc.rpt

# Repair on extracted parasitics, where the tool layer offers it as a hook, with the
# timer taking the inputs of a gate as sign-off's does
set rules [flow_env PLATFORM_DIR]/rcx_patterns.rules
load_timer_hooks
if {[info commands repair_after_route] ne ""} { repair_after_route $rules }
check_placement

# The database and DEF are written ahead of extraction.
save_stage $dir ulcomb_top

# The router's own extracted timing, functional mode. The routed timing step gives the
# figures that predict sign-off.
extract_routed $rules
set_case_analysis 0 [get_ports scan_en]
report_stage_timing $dir/reports route
report_clock_balance $dir/reports/route.balance.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/reports/route.electrical.rpt
report_design_area
