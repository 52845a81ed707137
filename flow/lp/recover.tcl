# Respin recovery on the routed partition: smaller and slower cells on paths with slack,
# with setup and hold kept at both corners

source flow/common/setup.tcl
source flow/ulcomb_part/config.tcl
source flow/lp/recover_cells.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_db [flow_env ROUTED_ODB]
set ::clock_tree_built 1
read_sdc [flow_env PART_SDC]
set_propagated_clock [all_clocks]
set_platform_rc
dont_use_cells
load_layout_hooks
load_timer_hooks
set_routing_layers -signal M2-M6 -clock M2-M6
free_scan_enable scan_en clk
set dir [flow_env STAGE_DIR]
file mkdir $dir/reports
foreach hook {begin_edits finish_edits routed_extraction repair_after_route_aim write_route_markers} {
    if {[info commands $hook] eq ""} { error "recover: the tool layer gives no $hook" }
}

set rules [flow_env PLATFORM_DIR]/rcx_patterns.rules
routed_extraction $rules
proc report_recovery {name} {
    puts [format "recover: %s, setup %.1f ps at SS, hold %.1f ps at FF" $name \
        [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
    report_power -corner SS > [flow_env STAGE_DIR]/reports/$name.power.rpt
}
report_recovery before

# Cells on the clock tree, the spares, the port buffers and the hold and delay cells stay
# as they are. The margins are kept on the router's extraction, which reads within a few
# ps of sign-off's.
begin_edits
recover_cells $recover_setup_margin $recover_hold_margin $recover_skip
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $recover_hold_margin -setup_margin $recover_setup_margin
puts "recover: routed [finish_edits]"
report_recovery recovered

# The router's extraction read the west inputs 8 ps better than sign-off's, so the
# last repair aims that much higher.
repair_after_route_aim $rules $recover_final_setup_margin $recover_final_hold_margin
report_recovery repaired

set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement
write_route_markers $dir/recover.drc.rpt M2 M6

save_stage $dir $part_top
routed_extraction $rules
set_case_analysis 0 [get_ports scan_en]
report_stage_timing $dir recover
report_design_area
