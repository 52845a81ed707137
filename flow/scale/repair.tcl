# Repair step: setup and hold repair of the ECO on the open extractor's parasitics of its
# routed database, then placement and routing of what the repair changed

source flow/common/setup.tcl
source flow/ulcomb_top/clock_report.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_db [flow_env ROUTED_ODB]
set ::clock_tree_built 1
read_sdc [flow_env TOP_SDC]
source flow/ulcomb_top/crossing_hold.tcl
set_propagated_clock [all_clocks]
set_platform_rc
dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
set dir [flow_env STAGE_DIR]
file mkdir $dir/reports

# The scan enable is left free, as in the flow's own repair, so that the new scan links
# get hold repair too.
read_spef [flow_env ECO_SPEF]
free_scan_enable scan_en clk

load_layout_hooks
source [flow_env SCALE_HOOKS]
eco_repair_settings
foreach hook {begin_edits finish_edits write_route_markers eco_routed_repair} {
    if {[info commands $hook] eq ""} { error "repair: the tool layer gives no $hook" }
}
set hold_cells {*/HB*xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells $hold_cells]
report_checks -path_delay max -corner SS -group_path_count 40 -format end > $dir/reports/before.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 40 -format end > $dir/reports/before.hold.rpt
puts [format "repair: before, setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
begin_edits
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -setup_margin 10
puts "repair: routed [finish_edits]"

# A second repair on the router's own extraction of the routed result, which may size
# the start's drivers of the new loads. The first repair alone left the framer's and the
# formatter's new shift registers 145 ps short at SS, behind enables of 40 to 130 loads.
set rules [flow_env PLATFORM_DIR]/rcx_patterns.rules
eco_routed_repair $rules

# Gaps that the new cells left in the fill
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement
write_route_markers $dir/eco.drc.rpt M2 M7

save_stage $dir ulcomb_top
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner SS -group_path_count 3 -format end > $dir/reports/eco.setup.rpt
report_checks -path_delay max -corner SS > $dir/reports/eco.setup_path.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format end > $dir/reports/eco.hold.rpt
report_design_area
