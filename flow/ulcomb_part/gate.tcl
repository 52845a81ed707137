# CI gate of the placed or routed partition in one mode

source flow/common/setup.tcl
source flow/ulcomb_part/config.tcl

set mode [flow_env GATE_MODE]
set dir [flow_env GATE_DIR]
file mkdir $dir
set failures 0
proc verdict {item ok text} {
    puts "gate [expr {$ok ? "PASS" : "FAIL"}] $::mode $item: $text"
    if {!$ok} { incr ::failures }
}

set stage [flow_env GATE_STAGE]
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_db [flow_env GATE_ODB]
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc [flow_env GATE_SDC]
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
set block [ord::get_db_block]
if {$stage ne "route"} {
    set_platform_rc
    estimate_parasitics -placement
}

# constraints
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    > $dir/$mode.check_setup.rpt
set lines [split [string trim [read [set file [open $dir/$mode.check_setup.rpt]]]] \n]
close $file
set warnings [lsearch -all -inline $lines Warning:*]
verdict constrained [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? [join $warnings " "] : "every endpoint and port has a constraint"}]

# banks inside the die, on the grid, apart from each other and fixed
set die [$block getDieArea]
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] $bank_master]
set faults {}
foreach entry $macros {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "[$inst getName] leaves the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "[$inst getName] is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "[$inst getName] is [$inst getPlacementStatus]" }
    foreach other $macros {
        set peer [lindex $other 0]
        if {$peer eq $inst} continue
        set peer_box [$peer getBBox]
        if {[$box xMin] < [$peer_box xMax] && [$peer_box xMin] < [$box xMax] &&
            [$box yMin] < [$peer_box yMax] && [$peer_box yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$peer getName]"
        }
    }
}
verdict macros [expr {[llength $macros] == 16 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" : "[llength $macros] banks legal"}]

# every supply pin on its net, and each net one connected grid
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $dir/$mode.$net.grid.rpt} message]} { lappend open "$net grid: $message" }
}
verdict supplies [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] faults, such as [lindex $open 0]" : "every supply pin on a connected grid"}]

# routed nets and the router's own check
if {$stage eq "route"} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    verdict routed [expr {[llength $unrouted] == 0}] \
        [expr {[llength $unrouted] ? "[llength $unrouted] nets without wires, such as [lindex $unrouted 0]" : "every signal net has wires"}]
    # A flow may name more than one check of its last stage, and each must be clean.
    foreach report [flow_env GATE_DRC_REPORT] {
        set markers 0
        if {![file exists $report]} {
            verdict router_drc 0 "no report $report"
            continue
        }
        set file [open $report]
        foreach line [split [read $file] \n] { if {[string match "violation type*" $line]} { incr markers } }
        close $file
        verdict router_drc [expr {$markers == 0}] "$markers router violations in [file tail $report]"
    }
}

# Slack at the slow and fast corners. A miss passes only while signoff/pending lists it under
# ulcomb_part_place_slack or ulcomb_part_route_slack, by stage.
# Hold is repaired with the clock tree, so before it the gate reports hold and judges
# setup alone. Once routed, both come from the routed timing sessions, which read the
# open extractor's parasitics as sign-off does.
if {$stage eq "route"} {
    set setup {}
    set hold {}
    foreach corner {SS FF} {
        set file [flow_env GATE_TIMING_DIR]/${mode}_$corner.summary
        set figures {}
        if {[file readable $file]} {
            set figures [string trim [read [set channel [open $file]]]]
            close $channel
        }
        if {![dict exists $figures wns_ps] || ![dict exists $figures hold_wns_ps]} {
            verdict routed_timing 0 "no setup and hold figures in $file"
            continue
        }
        lappend setup [dict get $figures wns_ps]
        lappend hold [dict get $figures hold_wns_ps]
    }
    if {![llength $setup]} {
        puts "gate $mode: $failures failures"
        exit 1
    }
    set setup [tcl::mathfunc::min {*}$setup]
    set hold [tcl::mathfunc::min {*}$hold]
} else {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
}
set judged [expr {$stage eq "place" ? $setup : min($setup, $hold)}]
set listed 0
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] { if {[string match "ulcomb_part_${stage}_slack*" $line]} { set listed 1 } }
    close $file
}
set text [format "setup %.1f ps, hold %.1f ps%s" $setup $hold [expr {$stage eq "place" ? " (not judged before the clock tree)" : ""}]]
if {$judged < 0} {
    verdict slack $listed "$text[expr {$listed ? ", listed in signoff/pending" : ", not listed in signoff/pending"}]"
} else {
    verdict slack 1 $text
}

puts "gate $mode: $failures failures"
if {$failures} { exit 1 }
