# Hold ECO of the routed top: hold repair on the open extractor's parasitics of the routed
# database, then placement and routing of what it changed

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

# The router's own extraction read these ends up to 16 ps longer than the open
# extractor that sign-off uses, so its repair stopped short. They are judged here on
# the open extractor's parasitics of the routed top.
read_spef [flow_env ECO_SPEF]
set_case_analysis 0 [get_ports scan_en]

# Hold repair on those parasitics, which may size cells and add buffers and delay
# cells where setup keeps its margin. The router then places the new cells and routes
# the changed nets.
load_layout_hooks
foreach hook {begin_edits finish_edits write_route_markers} {
    if {[info commands $hook] eq ""} { error "eco: the tool layer gives no $hook" }
}
set hold_cells {*/HB*xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells $hold_cells]
report_checks -path_delay min -corner FF -group_path_count 40 -format end > $dir/reports/before.hold.rpt
begin_edits
repair_timing -hold -hold_margin 10 -setup_margin 10
puts "eco: routed [finish_edits]"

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
report_checks -path_delay max -corner SS -group_path_count 3 -format end > $dir/reports/eco.setup.rpt
report_checks -path_delay max -corner SS > $dir/reports/eco.setup_path.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format end > $dir/reports/eco.hold.rpt
report_design_area
