# Setup and hold of one mode and corner, flat across both levels, on the sign-off outputs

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
set mode [flow_env TIMING_MODE]
set corner [flow_env TIMING_CORNER]
set sdc [readable [flow_env TIMING_SDC]]
set out [flow_env TIMING_OUT]
set instances [flow_env TIMING_INSTANCES]
set part_out [flow_env TIMING_PART_OUT]
set top_out [flow_env TIMING_TOP_OUT]
file mkdir $out
set name ${mode}_[string tolower $corner]
file delete -force $out/$name.summary

set netlists [list [readable $part_out/layout/final.v] [readable $top_out/layout/final.v]]
set top_spef [readable $top_out/parasitics/$corner.spef]
set part_spef [readable $part_out/parasitics/$corner.spef]
set libs [flow_env LIBS_$corner]

# Design
define_corners $corner
foreach lib $libs { read_liberty -corner $corner [readable $lib] }
foreach netlist $netlists { read_verilog $netlist }
if {[catch {link_design ulcomb_top} message]} { fail_input "ulcomb_top does not link: $message" }
foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} { fail_input "no instance $instance in [lindex $netlists 1]" }
}
load_timer_hooks

# Parasitics. They are read again after the constraints, as sign-off does, because a
# load that the SDC sets reaches a net only when its parasitics are read after it. Any
# warning of the reader means that some of a file found no place in the netlist.
proc read_parasitics {} {
    set files [list {} $::top_spef]
    foreach instance $::instances { lappend files $instance $::part_spef }
    foreach {path spef} $files {
        set options [expr {$path eq "" ? {} : [list -path $path]}]
        if {[catch {with_output_to_variable text { read_spef {*}$options $spef }} message]} {
            puts "FAIL parasitics: $spef [string trim "$options"]: $message"
            exit 1
        }
        if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
            puts "FAIL parasitics: $spef [string trim "$options"] does not load fully: $line"
            exit 1
        }
    }
}
read_parasitics

# Both levels are routed with their trees, so every clock is propagated.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail_input "$sdc: $message" }
set_propagated_clock [all_clocks]
read_parasitics

# Port budgets count from the mean arrival at a level's own registers, which the
# partitions' registers would move in a flat run. The flat run therefore judges the
# paths between registers, and the top's port paths stay with the top's sign-off.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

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
# piece is read, so every port of the partition's SPEF must carry a piece of its own.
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
foreach port [ports_without_net $part_spef] {
    foreach instance $instances { lappend loaded "$instance/$port" }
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

# Paths through each edge of the partitions, which neither level alone sees whole
set edges {
    west  {smp_in_* psum_in_*}
    east  {smp_out_* psum_out_*}
    north {wr_*}
    scan  {scan_in* scan_out*}
}
set crossing {}
foreach {edge patterns} $edges {
    set pins {}
    foreach instance $instances {
        foreach pattern $patterns { lappend pins {*}[get_pins -quiet $instance/$pattern] }
    }
    if {![llength $pins]} { fail_input "no pin of the $edge edge matches $patterns" }
    foreach delay {max min} {
        set worst ""
        foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            }
        }
        if {$worst eq ""} { fail_input "no timed $delay path crosses the $edge edge in $mode at $corner" }
        dict set crossing $edge $delay $worst
        report_checks -through $pins -path_delay $delay -format full_clock_expanded -digits 1 > $out/$name.$edge.$delay.rpt
    }
    set setup [dict get $crossing $edge max]
    set hold [dict get $crossing $edge min]
    puts [format "INFO %s %s %s edge: setup %.1f ps (%s to %s), hold %.1f ps (%s to %s)" $mode [string tolower $corner] $edge \
        [lindex $setup 0] [lindex $setup 1] [lindex $setup 2] [lindex $hold 0] [lindex $hold 1] [lindex $hold 2]]
}

set summary [open $out/$name.summary w]
puts $summary "part_out $part_out"
puts $summary "top_out $top_out"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary "unannotated_nets $unannotated"
dict for {edge delays} $crossing {
    foreach {delay kind} {max setup min hold} {
        lassign [dict get $delays $delay] slack from to
        puts $summary [format "%s_%s_ps %.1f %s %s" $edge $kind $slack $from $to]
    }
}
close $summary

# Verdict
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
set label "flat $mode [string tolower $corner]"
if {$unannotated} {
    puts "FAIL annotation: $label has $unannotated loaded nets without parasitics, such as [lindex $loaded 0]"
    incr failures
} else {
    puts "PASS annotation: $label, every loaded net has parasitics"
}
foreach {kind wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
    set text [format "%s %s WNS %.1f ps, TNS %.1f ps" $label $kind $wns $tns]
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
