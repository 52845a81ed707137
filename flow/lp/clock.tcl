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

# Clock tree in LVT, as released, with the skew bound that the respin's settings give.
# A bound of 20 ps made the tree builder split the sinks into leaves of four to nine
# registers (807 buffers, 12 levels); the port registers' window is kept by the root
# delay below and checked against the released arrivals instead.
set tree_options {}
if {[info commands clock_tree_latency_options] ne ""} { set tree_options [clock_tree_latency_options] }
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$tree_options
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc [flow_env PART_SDC]
set_propagated_clock [all_clocks]
free_scan_enable scan_en clk
estimate_parasitics -placement

# Root delay. The partition's port budgets and the top's clock offset count from the
# released mean arrival, so a chain of buffers between clk and the tree's root brings
# the mean back to it at both corners. The stage's own estimate is compared with the
# released partition's clock stage, measured the same way (late arrival at SS, early at
# FF). The cells of the chain are chosen one position at a time.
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
proc arrival_miss {pins} {
    lassign [mean_arrivals $pins] late early
    expr {max(abs($late - $::clock_arrival_aim_ss), abs($early - $::clock_arrival_aim_ff))}
}

set clock_pins [register_clock_pins]
lassign [mean_arrivals $clock_pins] late early
puts [format "clock: tree alone, mean arrival %.1f ps at SS and %.1f ps at FF, aims %.1f and %.1f" \
    $late $early $clock_arrival_aim_ss $clock_arrival_aim_ff]
set root_delay {}
if {$late < $clock_arrival_aim_ss - 1.0} {
    set stages [expr {max(1, round(($clock_arrival_aim_ss - $late) / $clock_delay_stage_ss))}]
    set net clk
    for {set i 0} {$i < $stages} {incr i} {
        set cell [insert_buffer -net $net -buffer_cell [lindex $clock_delay_cells 0] \
            -buffer_name clock_root_delay_$i -net_name clock_root_delay_$i]
        lappend root_delay $cell
        set net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
    estimate_parasitics -placement
    for {set round 0} {$round < 2} {incr round} {
        foreach cell $root_delay {
            set best_master [get_property $cell ref_name]
            set best_miss [arrival_miss $clock_pins]
            foreach master $clock_delay_cells {
                replace_cell $cell $master
                set miss [arrival_miss $clock_pins]
                if {$miss < $best_miss} {
                    set best_miss $miss
                    set best_master $master
                }
            }
            replace_cell $cell $best_master
        }
    }
    set_dont_touch $root_delay
}
lassign [mean_arrivals $clock_pins] late early
puts [format "clock: %d root delay cells (%s), mean arrival %.1f ps at SS and %.1f ps at FF" [llength $root_delay] \
    [join [lmap cell $root_delay { get_property $cell ref_name }] " "] $late $early]

# setup, then hold at both corners, with the delay cells open to hold repair alone.
# Hold repair keeps 10 ps of setup in hand: the delay cells come in coarse steps, and
# without it an input port took an HB4 cell and missed setup by 3.8 ps once routed.
repair_timing -setup -skip_pin_swap -setup_margin 10

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# functional mode for the reports
set_case_analysis 0 [get_ports scan_en]
report_stage_timing [flow_env STAGE_DIR] clock
report_clock_skew > [flow_env STAGE_DIR]/clock.skew.rpt
report_design_area

global_connect
save_stage [flow_env STAGE_DIR] $part_top
