# Partition routing on M2 to M6

source flow/common/setup.tcl
source flow/ulcomb_part/config.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_db [flow_env CLOCK_ODB]
set ::clock_tree_built 1
read_sdc [flow_env PART_SDC]
set_propagated_clock [all_clocks]
set_platform_rc
dont_use_cells
load_layout_hooks
free_scan_enable scan_en clk
set platform [flow_env PLATFORM_DIR]

# global route
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -congestion_iterations 50 -congestion_report_file [flow_env STAGE_DIR]/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin 10 {*}$route_setup_options
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -setup_margin 10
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
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc [flow_env STAGE_DIR]/route.drc.rpt

# Repair on extracted parasitics, where the tool layer offers it as a hook, with the
# timer taking the inputs of a gate as sign-off's does
set rules $platform/rcx_patterns.rules
load_timer_hooks
if {[info commands repair_after_route] ne ""} { repair_after_route $rules }
check_placement

# The database and DEF are written ahead of extraction.
save_stage [flow_env STAGE_DIR] $part_top

# The router's own extracted timing, functional mode. The routed timing step gives the
# figures that predict sign-off.
extract_routed $rules
set_case_analysis 0 [get_ports scan_en]
report_stage_timing [flow_env STAGE_DIR] route
report_design_area
