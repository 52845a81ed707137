# Routing step: the nets that the netlist and placement steps changed, globally and in
# detail, around the wires that stay

source flow/common/setup.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_db [flow_env PLACED_ODB]
set ::clock_tree_built 1
read_sdc [flow_env TOP_SDC]
set_propagated_clock [all_clocks]
set_platform_rc
set_routing_layers -signal M2-M7 -clock M2-M7
set dir [flow_env STAGE_DIR]
set block [ord::get_db_block]

proc open_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
    }
    return $open
}
puts "route: [llength [open_nets]] nets without wires"

load_layout_hooks
foreach hook {finish_edits write_route_markers} {
    if {[info commands $hook] eq ""} { error "route: the tool layer gives no $hook" }
}
puts "route: [finish_edits]"

set open [open_nets]
if {[llength $open]} { error "route: [llength $open] nets still without wires, such as [lindex $open 0]" }
write_route_markers $dir/route.drc.rpt M2 M7
save_stage $dir ulcomb_top
