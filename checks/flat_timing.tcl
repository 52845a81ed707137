# Setup and hold of one mode and corner, flat across both levels or of one level alone

source flow/common/setup.tcl

proc fail_input {text} {
    puts "FAIL input: $text"
    exit 1
}

proc readable {path} {
    if {![file readable $path] || [file size $path] == 0} { fail_input "cannot read $path" }
    return $path
}

# Inputs
set scope [flow_env TIMING_SCOPE]
set mode [flow_env TIMING_MODE]
set corner [flow_env TIMING_CORNER]
set sdc [readable [flow_env TIMING_SDC]]
set out [flow_env TIMING_OUT]
file mkdir $out
set name ${mode}_[string tolower $corner]
file delete -force $out/$name.summary

set top_stage route
set instances {}
switch $scope {
    flat {
        set design ulcomb_top
        set top_stage [flow_env TIMING_TOP_STAGE]
        set instances [flow_env TIMING_INSTANCES]
        set netlists [list [readable [flow_env TIMING_PART_NETLIST]] [readable [flow_env TIMING_TOP_NETLIST]]]
        set spefs [list {} [readable [flow_env TIMING_TOP_SPEF]]]
        foreach instance $instances { lappend spefs $instance [readable [flow_env TIMING_PART_SPEF]] }
        set libs [flow_env LIBS_$corner]
    }
    ulcomb_top {
        set design ulcomb_top
        set top_stage [flow_env TIMING_TOP_STAGE]
        set netlists [list [readable [flow_env TIMING_TOP_NETLIST]]]
        set spefs [list {} [readable [flow_env TIMING_TOP_SPEF]]]
        set libs [concat [flow_env LIBS_$corner] [readable [flow_env TIMING_PART_LIB]]]
    }
    ulcomb_part {
        set design ulcomb_part
        set netlists [list [readable [flow_env TIMING_PART_NETLIST]]]
        set spefs [list {} [readable [flow_env TIMING_PART_SPEF]]]
        set libs [flow_env LIBS_$corner]
    }
    default { fail_input "scope $scope is none of flat, ulcomb_top, ulcomb_part" }
}
if {$top_stage ni {place route}} { fail_input "top stage $top_stage is neither place nor route" }

# Design and parasitics
define_corners $corner
foreach lib $libs { read_liberty -corner $corner [readable $lib] }
foreach netlist $netlists { read_verilog $netlist }
if {![link_design $design]} { fail_input "$design does not link" }
foreach {path spef} $spefs {
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# Clock trees
# Each partition brings its own built tree. A top without one is timed with ideal
# clocks, as its own placement is, and every clock pin inside a partition takes the
# latency that the partition alone gives it (rising edge, early and late), so the
# partitions' skew still counts against the top's registers.
set ::clock_tree_built [expr {$top_stage eq "route"}]
if {[catch {read_sdc $sdc} message]} { fail_input "$sdc: $message" }
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
} elseif {$scope eq "flat"} {
    set latencies [readable [flow_env TIMING_PART_LATENCY]]
    set channel [open $latencies]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    foreach instance $instances {
        foreach row $rows {
            if {[llength $row] != 3 || ![string is double [lindex $row 1]] || ![string is double [lindex $row 2]]} {
                fail_input "unparsed latency line in $latencies: $row"
            }
            lassign $row pin early late
            set pin [sta::find_pin $instance/$pin]
            if {$pin in {"" NULL}} { fail_input "$instance/[lindex $row 0] of $latencies is no pin" }
            set_clock_latency -min $early $pin
            set_clock_latency -max $late $pin
        }
    }
    puts "INFO clock: the top has no tree, so its clocks are ideal and [expr {[llength $rows] * [llength $instances]}] partition clock pins take the latency of the partition alone"
}

# Port budgets count from the mean arrival at a level's own registers, which the
# partitions' registers would move in a flat run. The flat run therefore judges the
# paths between registers, and the top's port paths stay with the top alone.
if {$scope eq "flat"} {
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]
}

# A partition alone hands the latency of each clock pin to the flat run of a top
# without a tree.
if {$scope eq "ulcomb_part"} {
    set channel [open $out/$name.latency w]
    set pins 0
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk]] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail_input "no clock arrival at [get_full_name $pin]"
        }
        puts $channel [list [get_full_name $pin] $early $late]
        incr pins
    }
    close $channel
    if {!$pins} { fail_input "no register clock pin in the partition" }
}

# Annotation: every net with a load must have parasitics.
# A driver of a net without loads, such as an unused memory output, is not counted.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $text] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> listed]} { fail_input "unparsed annotation report line: [lindex $lines 0]" }
set loaded {}
set partial 0
set section full
foreach line [lrange $lines 1 end] {
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        set section partial
        continue
    }
    if {![regexp {^ (\S+)$} $line -> pin_name]} { fail_input "unparsed annotation report line: $line" }
    if {$section eq "partial"} continue
    set pin [sta::find_pin $pin_name]
    if {$pin in {"" NULL}} { fail_input "annotation report names $pin_name, which is no pin or port" }
    # One step from a driver can also cross a cell arc between two outputs (CON to SN of
    # an adder), which is no load.
    set cell [get_cells -quiet -of_objects $pin]
    set cell [expr {$cell eq "" ? "" : [get_full_name $cell]}]
    foreach load [get_fanout -from $pin -pin_levels 1] {
        set owner [get_cells -quiet -of_objects $load]
        if {$owner eq "" || [get_full_name $owner] ne $cell} {
            lappend loaded $pin_name
            break
        }
    }
}

# The timer counts a net that crosses into a partition as annotated once the top's
# piece is read, so every port of a block's SPEF must carry a piece of its own.
proc ports_without_net {spef} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set names {}
    foreach {line index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} $text] { dict set names $index $name }
    set start [string first "\n*PORTS" $text]
    if {$start < 0} { return [list "no *PORTS section"] }
    set end [string first "\n*D_NET" $text $start]
    set ports {}
    foreach line [lrange [split [string range $text $start $end] \n] 2 end] {
        if {[regexp {^(\S+) [IOB]} $line -> port]} { lappend ports [expr {[dict exists $names $port] ? [dict get $names $port] : $port}] }
    }
    set pieces {}
    foreach {line net} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
        dict set pieces [expr {[dict exists $names $net] ? [dict get $names $net] : $net}] 1
    }
    set missing {}
    foreach port $ports {
        if {![dict exists $pieces $port]} { lappend missing $port }
    }
    if {![llength $ports]} { lappend missing "every port (none listed)" }
    return $missing
}
set checked {}
foreach {path spef} $spefs {
    if {$path eq ""} continue
    if {![dict exists $checked $spef]} { dict set checked $spef [ports_without_net $spef] }
    foreach port [dict get $checked $spef] { lappend loaded "$path/$port" }
}

set unannotated [expr {[llength $loaded] + $partial}]

# Slack
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
# With no constrained path the worst slack is the timer's infinity.
foreach value [list $setup_wns $hold_wns $setup_tns $hold_tns] {
    if {![string is double -strict $value]} { fail_input "slack $value in $mode at $corner is no number" }
}
foreach value [list $setup_wns $hold_wns] {
    if {abs($value) > 1e20} { fail_input "no constrained path in $mode at $corner" }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap} -digits 1 > $out/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/$name.hold.rpt
foreach report [list $out/$name.setup.rpt $out/$name.hold.rpt] {
    if {![file exists $report] || [file size $report] == 0} { fail_input "no path report $report" }
}

# Paths that cross a partition's edge, which neither level alone sees whole
set crossing {}
if {$scope eq "flat"} {
    set edge_pins [get_pins -of_objects [get_cells $instances]]
    foreach delay {max min} {
        set worst ""
        foreach end [find_timing_paths -through $edge_pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} { fail_input "no timed path crosses a partition edge" }
        dict set crossing $delay $worst
    }
    puts [format "INFO crossing: %s %s paths through a partition edge, setup WNS %.1f ps, hold WNS %.1f ps" \
        $mode [string tolower $corner] [dict get $crossing max] [dict get $crossing min]]
}

set summary [open $out/$name.summary w]
puts $summary "scope $scope"
puts $summary "top_stage $top_stage"
puts $summary "clock_tree_built $::clock_tree_built"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary "unannotated_nets $unannotated"
if {[dict size $crossing]} {
    puts $summary [format "crossing_setup_wns_ps %.1f" [dict get $crossing max]]
    puts $summary [format "crossing_hold_wns_ps %.1f" [dict get $crossing min]]
}
close $summary

# Verdict
# Only the flat run judges slack; each level alone is the sign-off command's.
# A miss passes while signoff/pending lists its key.
proc pending {key} {
    set file signoff/pending
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        if {[lindex [split [string trim $row]] 0] eq $key} { return 1 }
    }
    return 0
}

set failures 0
set label "$scope $mode [string tolower $corner]"
if {$unannotated} {
    puts "FAIL annotation: $label has $unannotated loaded nets without parasitics, such as [lindex $loaded 0]"
    incr failures
} else {
    puts "PASS annotation: $label, every loaded net has parasitics"
}
foreach {kind wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
    set text [format "%s %s WNS %.1f ps, TNS %.1f ps" $label $kind $wns $tns]
    if {$scope ne "flat"} {
        puts "INFO $kind: $text"
        continue
    }
    set key flat_timing_${kind}_${name}
    if {$wns >= 0} {
        puts "PASS $key: $text"
    } elseif {[pending $key]} {
        puts "PENDING $key: $text, listed in signoff/pending"
    } else {
        puts "FAIL $key: $text"
        incr failures
    }
}
exit [expr {$failures ? 1 : 0}]
