# Gate of the placed top for CI: constraints, macros, supplies and slack in one mode

source flow/common/setup.tcl

load_stage [flow_env PLACED_ODB] SS
read_sdc [flow_env TOP_SDC]
set_platform_rc
estimate_parasitics -placement

set mode [flow_env GATE_MODE]
set dir [flow_env GATE_DIR]
file mkdir $dir
set faults {}

# Constraints: every endpoint timed, every clock pin clocked, no loop
check_setup -verbose > $dir/$mode.check_setup.rpt
set text [string trim [read [set channel [open $dir/$mode.check_setup.rpt]]]]
close $channel
if {$text ne ""} { lappend faults "check_setup in $mode: [lindex [split $text \n] 0]" }

# Macros: placed, fixed, inside the core, apart
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro [$inst getName] is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro [$inst getName] leaves the die"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0]
            && [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
            lappend faults "macros [$inst getName] and $other overlap"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement} message]} { lappend faults "check_placement: $message" }

# Supplies: every supply pin on its net, and each grid whole
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
if {$loose} { lappend faults "$loose supply pins on no net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $dir/$net.grid.rpt} message]} { lappend faults "$net grid: $message" }
}

# Setup slack at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set out [open $dir/$mode.slack w]
puts $out "wns_ps [format %.1f $wns]"
puts $out "tns_ps [format %.1f $tns]"
close $out
puts "gate $mode: wns [format %.1f $wns] ps, tns [format %.1f $tns] ps"

foreach fault $faults { puts "GATE FAULT $fault" }
if {[llength $faults]} { exit 1 }
