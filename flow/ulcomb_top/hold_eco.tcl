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

# Late or early port registers of a design that sets TOP_PORT_CLOCK_LIMIT (ps): each of
# their clk leaf buffers takes the size and flavour that brings its port registers
# nearest the mean arrival of the clk registers, with its sinks' slew within 60 ps.
# The rebuilt derivative top had its lyr_* registers 30.6 ps after the mean, on one
# leaf, against the plan's 30 ps.
set port_clock_limit [flow_env TOP_PORT_CLOCK_LIMIT none]
if {$port_clock_limit ne "none"} {
    set leaf_cells {}
    foreach flavour {L SL} {
        foreach size {6f 8 10 12f 16f 20 24} { lappend leaf_cells BUFx${size}_ASAP7_75t_$flavour }
    }
    set clk_pins [register_clock_pins clk]
    set port_pins {}
    foreach pin [port_register_clock_pins] {
        if {[lsearch -exact $clk_pins $pin] >= 0} { lappend port_pins $pin }
    }
    proc leaf_offset {pins members} {
        set mean [lindex [arrival_spread $pins] 0]
        set worst 0.0
        foreach pin $members {
            set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
        return $worst
    }
    set leaves {}
    set mean [lindex [arrival_spread $clk_pins] 0]
    foreach pin $port_pins {
        if {abs([get_property $pin arrival_max_rise] - $mean) <= $port_clock_limit} continue
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[string match clkbuf_leaf_* [get_full_name $driver]]} { dict set leaves [get_full_name $driver] 1 }
    }
    foreach name [dict keys $leaves] {
        set driver [get_cells $name]
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
        set sinks [get_pins -of_objects $net -filter "direction == input"]
        set members [lmap pin $sinks { expr {[lsearch -exact $port_pins $pin] >= 0 ? $pin : [continue]} }]
        set master [get_property $driver ref_name]
        set best [list $master [leaf_offset $clk_pins $members]]
        foreach cell $leaf_cells {
            if {$cell eq $master} continue
            begin_try
            replace_cell $driver $cell
            set worst [leaf_offset $clk_pins $members]
            set slew 0.0
            foreach pin $sinks { set slew [expr {max($slew, [get_property $pin slew_max])}] }
            undo_try
            if {$slew <= 60.0 && abs($worst) < abs([lindex $best 1]) - 1.0} { set best [list $cell $worst] }
        }
        lassign $best cell worst
        if {$cell eq $master} continue
        replace_cell $driver $cell
        puts [format "eco: leaf %s from %s to %s, %d port registers, widest offset %.1f ps" $name $master $cell [llength $members] $worst]
    }
}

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
