# Gate of the placed or routed top for CI: constraints, macros, supplies, routed nets and
# slack in one mode

source flow/common/setup.tcl

set stage [flow_env GATE_STAGE place]
if {$stage eq "place"} {
    load_stage [flow_env GATE_ODB] SS
    read_sdc [flow_env TOP_SDC]
    set_platform_rc
    estimate_parasitics -placement
} else {
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
    }
    read_db [flow_env GATE_ODB]
    set ::clock_tree_built 1
    read_sdc [flow_env TOP_SDC]
    set_propagated_clock [all_clocks]
}

set mode [flow_env GATE_MODE]
set dir [flow_env GATE_DIR]
file mkdir $dir
set faults {}

# Constraints: every endpoint timed, every clock pin clocked, no loop
check_setup -verbose > $dir/$mode.check_setup.rpt
set lines [split [string trim [read [set channel [open $dir/$mode.check_setup.rpt]]]] \n]
close $channel
# The timer's notes on estimates land in the same file and are no findings. Inputs that
# no logic reads (the APB write data bits above the register map) are listed as
# unconstrained endpoints once their delay takes a reference pin after the tree; sign-off
# reports them as unread inputs, so the gate passes them over.
set block [ord::get_db_block]
set findings {}
foreach line $lines {
    if {[regexp {^\[INFO |^$|^Warning: There are [0-9]+ unconstrained endpoints} $line]} continue
    set name [string trim $line]
    set port [$block findBTerm $name]
    if {[string match " *" $line] && $port ne "NULL" && [$port getIoType] eq "INPUT"
        && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} continue
    lappend findings $line
}
if {[llength $findings]} { lappend faults "check_setup in $mode: [lindex $findings 0]" }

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

# Routed nets and the router's own check
if {$stage eq "route"} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} { lappend faults "[llength $unrouted] nets without wires, such as [lindex $unrouted 0]" }
    set report [flow_env GATE_DRC_REPORT]
    if {![file exists $report]} {
        lappend faults "no router report $report"
    } else {
        set markers [regexp -all -line {^violation type} [read [set channel [open $report]]]]
        close $channel
        # Router markers pass only while signoff/pending lists them under top_route_drc.
        set drc_listed 0
        if {[file exists signoff/pending]} {
            set pending [open signoff/pending]
            foreach line [split [read $pending] \n] { if {[string match "top_route_drc*" $line]} { set drc_listed 1 } }
            close $pending
        }
        if {$markers && $drc_listed} {
            puts "gate $mode: $markers router violations, listed in signoff/pending"
        } elseif {$markers} {
            lappend faults "$markers router violations in $report, not listed in signoff/pending"
        }
    }
}

# Slack: setup at the slow corner on a placement. Once routed, setup and hold at both
# corners come from the routed timing sessions, which read the open extractor's
# parasitics as sign-off does. The router's own extraction and timer had read the top's
# worst setup 16 ps below sign-off.
if {$stage eq "route"} {
    set wns {}
    set tns {}
    set hold {}
    foreach corner {SS FF} {
        set file [flow_env GATE_TIMING_DIR]/${mode}_$corner.summary
        set figures {}
        if {[file readable $file]} {
            set figures [string trim [read [set channel [open $file]]]]
            close $channel
        }
        if {![dict exists $figures wns_ps] || ![dict exists $figures tns_ps] || ![dict exists $figures hold_wns_ps]} {
            lappend faults "no routed timing figures in $file"
            continue
        }
        lappend wns [dict get $figures wns_ps]
        lappend tns [dict get $figures tns_ps]
        lappend hold [dict get $figures hold_wns_ps]
    }
    if {[llength $wns] < 2} {
        foreach fault $faults { puts "GATE FAULT $fault" }
        exit 1
    }
    set wns [tcl::mathfunc::min {*}$wns]
    set tns [tcl::mathfunc::min {*}$tns]
    set hold [tcl::mathfunc::min {*}$hold]
} else {
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
}
set out [open $dir/$mode.slack w]
puts $out "wns_ps [format %.1f $wns]"
puts $out "tns_ps [format %.1f $tns]"
if {$stage eq "route"} { puts $out "hold_wns_ps [format %.1f $hold]" }
close $out
puts "gate $mode: wns [format %.1f $wns] ps, tns [format %.1f $tns] ps[expr {$stage eq "route" ? [format ", hold %.1f ps" $hold] : ""}]"

foreach fault $faults { puts "GATE FAULT $fault" }
if {[llength $faults]} { exit 1 }
