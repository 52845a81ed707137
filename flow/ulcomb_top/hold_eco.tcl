# Hold ECO of the routed top: a buffer ahead of each end that the open extractor's
# parasitics show short of the hold margin at FF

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

set hold_margin 14.0
set setup_reserve 50.0
set delay_cell BUFx2_ASAP7_75t_R

# Ends short of hold at FF, with room for the cell's delay at SS
set ends {}
foreach path [find_timing_paths -path_delay min -corner FF -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set hold [get_property $path slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to $pin] 0] slack]
    set name [get_full_name $pin]
    if {$setup < $setup_reserve} {
        puts [format "eco: %s short of hold by %.1f ps, left alone with %.1f ps of setup" $name [expr {$hold_margin - $hold}] $setup]
        continue
    }
    puts [format "eco: %s hold %.1f ps, setup %.1f ps" $name $hold $setup]
    dict set ends $name $pin
}
puts "eco: [dict size $ends] ends take a $delay_cell"

# Cells, then placement and routing of what changed, by the tool layer's hooks
load_layout_hooks
foreach hook {begin_edits finish_edits write_route_markers} {
    if {[info commands $hook] eq ""} { error "eco: the tool layer gives no $hook" }
}
begin_edits
set index 0
dict for {name pin} $ends {
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name hold_eco_$index -net_name hold_eco_$index
    incr index
}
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
