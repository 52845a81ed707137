# Respin recovery on the routed partition: smaller and slower cells on paths with slack,
# with setup and hold kept at both corners

source flow/common/setup.tcl
source flow/ulcomb_part/config.tcl
source flow/lp/recover_cells.tcl
source flow/lp/port_clocks.tcl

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
foreach hook {begin_edits finish_edits routed_extraction repair_after_route_aim repair_after_route_views write_route_markers begin_try undo_try keep_try} {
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

# Early port registers onto buffers of their own (the drop-in rule on port clocks), first,
# so that the recovery and the repairs see their clocks as they stay
# A round chooses the leaf sizes before the changed nets are routed again, and routing
# them moves the wires of the nets above, and with them the arrivals of other leaves: one
# round left the registers of a leaf that it had not touched 12 ps late at FF. The rounds
# go on, on the routed layout, while a port register lies beyond the threshold and the
# last round changed something, three at most.
for {set round 1} {$round <= 3} {incr round} {
    begin_edits
    set changed [align_port_clocks $port_clock_reference $port_clock_cells $port_clock_leaf_cells $port_clock_leaf_fast_cells $port_clock_max_slew $port_clock_threshold $port_clock_aim $port_clock_spread]
    puts "recover: port clocks round $round, $changed changes, routed [finish_edits]"
    set beyond [report_port_clocks $port_clock_reference $port_clock_threshold]
    if {!$beyond || !$changed} break
}
report_recovery port_clocks

# Cells on the clock tree, the spares, the port buffers and the hold and delay cells stay
# as they are. The margins are kept on the router's extraction, which reads within a few
# ps of sign-off's.
# Cells on the ports' paths keep their size and flavour too: the top was closed on the
# released partition's clock-to-output and input delays, not on the budgets, and with
# them recovered the top missed setup behind psum_out_layer by 40 ps.
set port_cells {}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] in {clk scan_en}} continue
    lappend inputs $port
}
foreach cell [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}
puts "recover: [dict size $port_cells] cells on the ports' paths kept"

begin_edits
recover_cells $recover_setup_margin $recover_hold_margin $recover_skip $port_cells

# Hold buffers ahead of the output ports' buffers go, the output buffer taking their
# input, where the port keeps the hold margin without them. The respin's east port registers arrive 4 ps earlier against the mean
# than the released ones at FF, and the routing stage's repair, which keeps 10 ps, put
# buffers on 116 outputs; each added some 60 ps to the top's paths from the partition
# at SS, and the top with the respin missed setup by 40 ps behind psum_out_layer.
set chains 0
set kept 0
foreach port [get_ports -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $port]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {$driver eq "" || ![string match output* [get_full_name $driver]]} continue
    set chain {}
    set pin [get_pins -of_objects $driver -filter "direction == input"]
    while 1 {
        set source [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {$source eq "" || ![string match hold* [get_full_name $source]]} break
        lappend chain [get_full_name $source]
        set pin [get_pins -of_objects $source -filter "direction == input"]
    }
    if {![llength $chain]} continue
    incr chains
    begin_try
    set block [ord::get_db_block]
    set source [[[$block findInst [lindex $chain end]] findITerm A] getNet]
    set buffer [$block findInst [get_full_name $driver]]
    set input [$buffer findITerm A]
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $source
    $buffer setDoNotTouch 1
    foreach name $chain {
        set inst [$block findInst $name]
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} { odb::dbNet_destroy $out }
    }
    set slack [get_property $port slack_min]
    if {[string is double -strict $slack] && $slack >= $recover_hold_margin} {
        keep_try
        incr kept
    } else {
        undo_try
    }
}
puts "recover: hold buffers taken off $kept of $chains output ports that had them"

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $recover_hold_margin -setup_margin $recover_setup_margin
puts "recover: routed [finish_edits]"
report_recovery recovered

# The router's extraction read the west inputs 8 ps better than sign-off's, so the
# last repair aims that much higher.
repair_after_route_aim $rules $recover_final_setup_margin $recover_final_hold_margin
report_recovery repaired

# The views are written on the partition's own constraints by the timer with a gate's
# inputs taken as switching together, which reads some paths up to 15 ps slower than
# sign-off's timer, and a view's minimum period counts every path. The top checks it
# against the period: the respin's first views read 679.48 ps against 678.168 ps, with
# 7.9 ps to spare on every path as sign-off's timer reads them. A last setup repair
# therefore reads the paths as the views do.
read_sdc constraints/ulcomb_part_func.sdc
set_propagated_clock [all_clocks]
free_scan_enable scan_en clk
repair_after_route_views $rules $recover_view_setup_margin
report_recovery repaired_for_views

set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement

# The router's check with the blockages of the top's edge wires in place is the stage's
# own, which the partition's gate judges: a respin wire that reaches into a blockage
# counts there. The check of the layout as saved, without them, follows below.
proc count_markers {path} {
    set handle [open $path]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
write_route_markers $dir/recover.drc.rpt M2 M6
puts "recover: [count_markers $dir/recover.drc.rpt] router markers with the blockages of the top's edge wires in place"

# The blockages of the top's edge wires served the routing; the views show the wires
# alone. Each blockage must lie inside one of the top's edge shapes of its layer, and
# each shape must still hold one (placement opened some under the M6 pins).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set held {}
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    set inside ""
    set index 0
    foreach shape $top_edge_shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer eq [[$box getTechLayer] getName] &&
            [$box xMin] >= round($x0 * $dbu) && [$box yMin] >= round($y0 * $dbu) &&
            [$box xMax] <= round($x1 * $dbu) && [$box yMax] <= round($y1 * $dbu)} {
            set inside $index
            dict set held $index 1
            break
        }
        incr index
    }
    if {$inside eq ""} {
        error "recover: a routing blockage at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]) lies outside the top's edge wires"
    }
    odb::dbObstruction_destroy $obstruction
    incr removed
}
if {[dict size $held] != [llength $top_edge_shapes]} {
    error "recover: [dict size $held] of [llength $top_edge_shapes] shapes of the top's edge wires hold a routing blockage"
}
puts "recover: $removed blockages of the top's edge wires taken out"
write_route_markers $dir/recover.saved.drc.rpt M2 M6
puts "recover: [count_markers $dir/recover.saved.drc.rpt] router markers on the layout as saved"

save_stage $dir $part_top
routed_extraction $rules
set_case_analysis 0 [get_ports scan_en]
report_stage_timing $dir recover
report_port_clocks $port_clock_reference 10.0
report_design_area
