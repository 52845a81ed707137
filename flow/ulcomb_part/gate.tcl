# CI gate of the placed partition in one mode: constraints that reach every endpoint,
# legal banks, connected supplies, and slack that is met or listed as pending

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

load_stage [flow_env PLACED_ODB] SS
read_sdc [flow_env GATE_SDC]
set_platform_rc
estimate_parasitics -placement
set block [ord::get_db_block]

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

# Slack at the slow corner, ideal clocks. A miss passes only while signoff/pending lists it
# under ulcomb_part_place_slack.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set listed 0
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] { if {[string match "ulcomb_part_place_slack*" $line]} { set listed 1 } }
    close $file
}
set text [format "setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
    verdict slack $listed "$text[expr {$listed ? ", listed in signoff/pending" : ", not listed in signoff/pending"}]"
} else {
    verdict slack 1 $text
}

puts "gate $mode: $failures failures"
if {$failures} { exit 1 }
