# Respin clock tree, built for power, and repair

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

# Write-data registers, found from each bank's wd_in pins
set write_data_flops {}
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
    foreach pin [get_pins -of_objects $bank -filter "direction == input && name =~ wd_in*"] {
        foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
            if {[string match SDF* [get_property $cell ref_name]]} { dict set write_data_flops [get_full_name $cell] $cell }
        }
    }
}
set write_data_bits [expr {16 * 48}]
if {[dict size $write_data_flops] != $write_data_bits} {
    error "clock: [dict size $write_data_flops] write-data registers found, $write_data_bits expected"
}

# The memory model asks 50 ps of hold on wd_in at every corner, and a write-data register
# reaches its bank through one inverter. On a balanced tree each bit then needed a chain
# of about three hold buffers. Their clock is built 80 ps late at the slow corner
# instead (about 45 ps at the fast corner), and wd_in keeps over 200 ps of setup slack.
set write_data_lag 80
set_clock_latency $write_data_lag [get_pins -of_objects [dict values $write_data_flops] -filter "name == CLK"]

# The respin's clock gates in the tree's flavour. The released gates are RVT, whose delay
# grows more from FF to SS than the tree's LVT buffers; with a fifth of the registers
# behind the new gates, the mean arrival moved against the port registers, later at SS
# and earlier at FF, and the west inputs' window between setup and hold closed.
set swapped 0
foreach pattern $clock_gate_patterns {
    foreach cell [get_cells -quiet $pattern] {
        replace_cell $cell $clock_gate_master
        incr swapped
    }
}
puts "clock: $swapped clock gates of the respin made $clock_gate_master"

# Mean register arrival of the tree as the stage estimates it, late at SS and early at FF
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        lappend pins $pin
    }
    return $pins
}
proc mean_arrivals {pins} {
    set late 0.0
    set early 0.0
    foreach pin $pins {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]
}
# Port registers: those that an input reaches and those that reach an output, as the
# project's port clock check takes them
proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk scan_en}} continue
        lappend inputs $port
    }
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only] { dict set cells [get_full_name [get_cells -quiet -of_objects $pin]] 1 }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} { dict set cells [get_full_name $cell] 1 }
    }
    set pins {}
    foreach pin [register_clock_pins] {
        if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} { lappend pins $pin }
    }
    return $pins
}

# Farthest port register from the mean, late at SS and early at FF
proc port_window {pins ports} {
    lassign [mean_arrivals $pins] late early
    set worst 0.0
    foreach pin $ports {
        set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $late), abs([get_property $pin arrival_min_rise] - $early))}]
    }
    return $worst
}

# The SS mean decides; the FF mean only has to stay within its tolerance of the aim.
proc arrival_miss {pins} {
    lassign [mean_arrivals $pins] late early
    set miss [expr {abs($late - $::clock_arrival_aim_ss)}]
    set off [expr {abs($early - $::clock_arrival_aim_ff)}]
    if {$off > $::clock_arrival_ff_tolerance} { set miss [expr {$miss + 100.0 + $off}] }
    return $miss
}

# Clock tree in LVT, as released, with the skew bound that the respin's settings give.
# A bound of 20 ps made the tree builder split the sinks into leaves of four to nine
# registers (807 buffers, 12 levels).
set tree_options {}
if {[info commands clock_tree_latency_options] ne ""} { set tree_options [clock_tree_latency_options] }
proc build_tree {root cells {options {}}} {
    clock_tree_synthesis -root_buf $root -buf_list $cells \
        -max_skew $::clock_max_skew -max_slew $::clock_max_slew {*}$::tree_options {*}$options
    set_propagated_clock [all_clocks]

    # Port budgets now count from the tree's mean arrival, so the constraints are read again.
    set ::clock_tree_built 1
    read_sdc [flow_env PART_SDC]
    set_propagated_clock [all_clocks]
    free_scan_enable scan_en clk
    estimate_parasitics -placement
}

proc clock_buffer_count {} {
    llength [get_cells -quiet {clkbuf* clkload*}]
}

proc clock_buffer_area {} {
    set area 0.0
    foreach inst [get_cells -quiet {clkbuf* clkload*}] { set area [expr {$area + [get_property $inst area]}] }
    return $area
}

# The tree builder's insertion delay moved by 30 to 90 ps between placements that
# differed only in a few spare flops or blockages, and one tree left a port register
# 57 ps before the mean. Each choice of the settings is therefore built and taken back,
# and the tree of fewest buffers (then least buffer area) that leaves room for repair's
# changes below the released mean and keeps the port registers near the mean is built
# again; the root's size or a delay chain below makes up the rest. Fewest buffers, since
# a tree of 557 small buffers drew 4.21 mW and one of 273 drew 3.26 mW.
foreach hook {begin_try undo_try keep_try} {
    if {[info commands $hook] eq ""} { error "clock: the tool layer gives no $hook" }
}
set best {}
set port_pins [port_register_pins]
foreach choice $clock_tree_choices {
    begin_try
    build_tree {*}$choice
    set pins [register_clock_pins]
    lassign [mean_arrivals $pins] late early
    set window [port_window $pins $port_pins]
    set area [clock_buffer_area]
    set count [clock_buffer_count]
    set fits [expr {$late <= $clock_arrival_aim_ss - $clock_repair_allowance && $early <= $clock_arrival_aim_ff && $window <= $clock_port_window}]
    puts [format "clock: tree of %s, %d buffers, %.1f um2, mean arrival %.1f ps at SS and %.1f ps at FF, port registers within %.1f ps%s" \
        [join $choice " with "] $count $area $late $early $window [expr {$fits ? "" : ", refused"}]]
    undo_try
    set cost [expr {$count * 1000.0 + $area}]
    if {$fits && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $choice] }
}
if {$best eq ""} { error "clock: every tree of the settings is later than the released mean arrival or spreads the port registers" }
puts "clock: tree of [join [lindex $best 1] " with "] kept"
build_tree {*}[lindex $best 1]

# setup, then hold at both corners, with the delay cells open to hold repair alone.
# Setup repair's last steps moved clock leaves for near misses, the west inputs' port
# registers among them, and put the mean arrival 16 ps later in one run, so they are left
# out and the tree stays as judged; the root delay below comes after the repair.
# Hold repair keeps 10 ps of setup in hand: the delay cells come in coarse steps, and
# without it an input port took an HB4 cell and missed setup by 3.8 ps once routed.
repair_timing -setup -skip_pin_swap -skip_last_gasp -setup_margin 10

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -setup_margin 10
detailed_placement

# Root delay. The partition's port budgets and the top's clock offset count from the
# released mean arrival, so a chain of buffers between clk and the tree's root brings
# the mean back to it at both corners. The stage's own estimate is compared with the
# released partition's clock stage, measured the same way (late arrival at SS, early at
# FF). The cells of the chain are chosen one position at a time. It comes after repair,
# and every register moves by the same time, so the port budgets, which count from the
# mean, see no change.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_pins [register_clock_pins]
lassign [mean_arrivals $clock_pins] late early
puts [format "clock: tree alone, mean arrival %.1f ps at SS and %.1f ps at FF, aims %.1f and %.1f" \
    $late $early $clock_arrival_aim_ss $clock_arrival_aim_ff]
set root_delay {}
set root_pin [get_pins -of_objects [get_nets clk] -filter "direction == input"]
if {[llength $root_pin] != 1} { error "clock: clk drives [llength $root_pin] pins, one root expected" }
set root_cell [get_cells -of_objects $root_pin]

# Each cell in turn takes the master of the list that brings the mean nearest the aims.
proc choose_masters {cells_and_masters pins} {
    foreach {cell masters} $cells_and_masters {
        set best_master [get_property $cell ref_name]
        set best_miss [arrival_miss $pins]
        foreach master $masters {
            replace_cell $cell $master
            set miss [arrival_miss $pins]
            if {$miss < $best_miss} {
                set best_miss $miss
                set best_master $master
            }
        }
        replace_cell $cell $best_master
    }
    return [arrival_miss $pins]
}

# The root's size alone, and a chain of delay cells with the root's size, are each tried
# from the tree as built, and the one nearer the aims is kept. A tree whose mean is later
# against the aim at SS than at FF got no chain that met the FF aim (one delay cell put
# the FF mean 4.1 ps over it), and the root's sizes alone step by up to 18 ps.
lassign [mean_arrivals $clock_pins] late early
begin_try
set miss [choose_masters [list $root_cell $clock_root_sizes] $clock_pins]
set root_alone [get_property $root_cell ref_name]
undo_try
set chain_miss inf
if {$late < $clock_arrival_aim_ss - 1.0} {
    set stages [expr {max(1, round(($clock_arrival_aim_ss - $late) / $clock_delay_stage_ss))}]
    # The chain stands beside the tree's root, so the port's wire to it keeps its driver.
    set root_box [[[ord::get_db_block] findInst [get_full_name $root_cell]] getBBox]
    set root_location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
    begin_try
    for {set i 0} {$i < $stages} {incr i} {
        set cell [insert_buffer -load_pins $root_pin -buffer_cell [lindex $clock_delay_cells 0] \
            -location $root_location -buffer_name clock_root_delay_$i -net_name clock_root_delay_$i]
        lappend root_delay $cell
    }
    estimate_parasitics -placement

    # The chain's cells and the root buffer's size are chosen one at a time, the chain's
    # cells lying about 4 ps apart at SS and the root's sizes in between.
    for {set round 0} {$round < 2} {incr round} {
        set chain_miss [choose_masters [concat [join [lmap cell $root_delay { list $cell $clock_delay_cells }]] \
            [list $root_cell $clock_root_sizes]] $clock_pins]
    }
    if {$chain_miss < $miss} {
        keep_try
        set_dont_touch $root_delay
    } else {
        undo_try
        set root_delay {}
    }
}
if {![llength $root_delay]} {
    replace_cell $root_cell $root_alone
    estimate_parasitics -placement
}
puts [format "clock: root of %s alone misses the aims by %.1f ps, a chain by %s; %s kept" $root_alone $miss \
    [expr {$chain_miss eq "inf" ? "nothing (not tried)" : [format "%.1f ps" $chain_miss]}] \
    [expr {[llength $root_delay] ? "the chain" : "the root alone"}]]
detailed_placement
check_placement
estimate_parasitics -placement
lassign [mean_arrivals $clock_pins] late early
puts [format "clock: %d root delay cells (%s) before a root of %s, mean arrival %.1f ps at SS and %.1f ps at FF" \
    [llength $root_delay] [join [lmap cell $root_delay { get_property $cell ref_name }] " "] \
    [get_property [get_cells clkbuf_0_clk] ref_name] $late $early]

# functional mode for the reports
set_case_analysis 0 [get_ports scan_en]
report_stage_timing [flow_env STAGE_DIR] clock
report_clock_skew > [flow_env STAGE_DIR]/clock.skew.rpt
report_design_area

global_connect
save_stage [flow_env STAGE_DIR] $part_top
