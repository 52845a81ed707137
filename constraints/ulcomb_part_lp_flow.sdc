# The respin's functional constraints for its own flow (ps, fF): the partition's, and at
# each signal port a budget that keeps the port no later than the top with per-layer
# scaling can take. That top was closed on the released changed partition's port timing,
# which beat the budgets by 12 to 98 ps at SS, not on the budgets alone; on the respin's
# first layout a path from psum_out_layer through the scaling ran 40 ps over. At each port
# the respin may come later than the released partition by half of the top's slack through
# that pin, less a margin (half, since a path between two partitions passes two of them),
# and never gets more than the partition's own budget. Sign-off judges the respin on the
# partition's own constraints.

source constraints/ulcomb_part_func.sdc
source constraints/ulcomb_part_lp_port_slack.tcl
source constraints/ulcomb_part_lp_top_slack.tcl

set lp_top_margin 4.0
set lp_top_slack [dict create {*}$top_port_slack]
foreach {port direction slack} $released_port_slack {
    set budget [expr {[string match wr_* $port] ? 400.0 : 450.0}]
    set top [dict get $lp_top_slack $port]
    if {$top eq "untimed"} continue
    set allowance [expr {max(0.0, ($top - $lp_top_margin) / 2.0)}]
    set delay [expr {$budget + $slack - $allowance}]
    if {$delay <= $budget} continue
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $delay [get_ports $port]
    } else {
        set_output_delay {*}$outside -max $delay [get_ports $port]
    }
}
