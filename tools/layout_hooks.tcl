# Hooks of the layout flow that use the router's own commands

# Repair keeps the netlist's logic and its reset gates, so the sign-off checks that
# compare registers one by one with synthesis and the RTL still pair every next state.
proc layout_settings {} {
    set_opt_config -keep_logic 1 -keep_reset_gates 1
}

# The timer takes each input of a gate alone, as sign-off's timer does. Taken as
# switching together, inputs that carry one signal read up to 15 ps slower on the top.
proc timer_settings {} {
    set_joint_inputs 0
}

# Setup and hold repair on extracted parasitics after detailed routing: the router
# reroutes what it changes, extracts again and undoes rounds that lose.
proc repair_after_route {rules} {
    set_extraction_rules_file $rules
    repair_routed_timing -rounds 3 -setup_margin 2 -hold_margin 2 \
        -extract_args [list -ext_model_file $rules]
}

# The partition's LEF keeps its pins and the shapes near its edges open and closes the
# rest of each busy layer, so the top can reach the pins without shorts. Blocking whole
# layers gave about 450 shorts at the partitions' pins in the top's routing. Near the
# edges the shapes grow by the tool's default bloat factor to merge, or by the factor
# given.
proc write_block_lef {path {bloat ""}} {
    if {$bloat eq ""} {
        write_abstract_lef -edge_detail 1.0 $path
    } else {
        write_abstract_lef -edge_detail 1.0 -bloat_factor $bloat $path
    }
}

# The router's extraction of a routed database, with its timing model of the rules
proc routed_extraction {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -ext_model_file $rules -for_timing
}

# The tree builder takes the latencies set on sink pins as offsets to build into the
# tree, and drops them once it is built.
proc clock_tree_latency_options {} {
    return {-latency_as_skew}
}

# Placement and routing of what an ECO on a routed design changed: the router places
# the new cells, routes the changed nets in detail and extracts again. begin_edits
# comes before the edits, finish_edits after them, and returns the router's figures.
proc begin_edits {} {
    follow_edits
}

proc finish_edits {} {
    set result [follow_edits -detailed]
    global_route -end_incremental
    return $result
}

# The router's check of a routed design, without routing, into a marker report
proc write_route_markers {path bottom top} {
    detailed_route -check_only -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $path
}

# A try that can be taken back with its wiring: the clock stage of the respin builds
# several trees this way and keeps one.
proc begin_try {} {
    begin_trial
}

proc undo_try {} {
    end_trial -undo
}

proc keep_try {} {
    end_trial -keep
}

# The same repair with margins of the caller's: the respin's recovery keeps more setup
# in hand on the router's extraction, which read 8 ps better than sign-off's on the
# partition's west inputs.
# Setup repair on extracted parasitics as the views are timed: the partition's views are
# written with the timer's default, which takes the inputs of a gate that carry one signal
# as switching together, and a view's minimum period counts every path so. The respin's
# recovery ends with it, setup alone, so that its views' minimum period stays below the
# period that the top checks it against.
proc repair_after_route_views {rules setup_margin} {
    set_joint_inputs 1
    set_extraction_rules_file $rules
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -skip_hold \
        -extract_args [list -ext_model_file $rules]
    set_joint_inputs 0
}

proc repair_after_route_aim {rules setup_margin hold_margin} {
    set_extraction_rules_file $rules
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
