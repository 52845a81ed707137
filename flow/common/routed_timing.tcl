# Setup and hold of a routed level in one mode and corner, on the open extractor's parasitics

source flow/common/setup.tcl

set mode [flow_env ROUTED_MODE]
set corner [flow_env ROUTED_CORNER]
set dir [flow_env ROUTED_TIMING_DIR]
set name ${mode}_$corner
file mkdir $dir
file delete -force $dir/$name.summary

read_platform_lefs
read_corner_libs $corner
read_def [flow_env ROUTED_DEF]
set spef [flow_env ROUTED_SPEF]
read_spef $spef

# The port budgets pick their reference register from the clock arrivals, so the
# parasitics come first. They are read again after the constraints, because a load
# that the SDC sets reaches a net only when its parasitics are read after it.
set ::clock_tree_built 1
read_sdc [flow_env ROUTED_SDC]
set_propagated_clock [all_clocks]
read_spef $spef

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $dir/$name.hold.rpt

# Worst path to each endpoint, in ps: side, endpoint, startpoint, slack, data arrival,
# required time, arrival at the startpoint (launch clock and clock to output, or the
# input delay) and capture clock arrival
set table [open $dir/$name.endpoints.tsv w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set first [lindex [get_property $end points] 0]
        puts $table [join [list $side [get_full_name [$end pin]] [get_full_name [get_property $first pin]] \
            [format %.2f [get_property $end slack]] \
            [format %.2f [sta::time_sta_ui [$end data_arrival_time]]] \
            [format %.2f [sta::time_sta_ui [$end data_required_time]]] \
            [format %.2f [get_property $first arrival]] \
            [format %.2f [sta::time_sta_ui [$end target_clk_delay]]]] \t]
    }
}
close $table

set figures [list wns_ps [sta::worst_slack -max] tns_ps [sta::total_negative_slack -max] \
    hold_wns_ps [sta::worst_slack -min] hold_tns_ps [sta::total_negative_slack -min]]
set out [open $dir/$name.summary w]
foreach {key value} $figures { puts $out [format "%s %.1f" $key $value] }
close $out
puts "routed timing $name: [join [lmap {key value} $figures { format "%s %.1f" $key $value }] {, }]"
