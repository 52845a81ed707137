# Clock arrival at the port registers of one level, against the mean arrival of its registers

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
set level [flow_env CLOCKS_LEVEL]
set corner [flow_env CLOCKS_CORNER]
set stage [flow_env CLOCKS_STAGE]
set limit [flow_env CLOCKS_LIMIT_PS]
set out [flow_env CLOCKS_OUT]
file mkdir $out
set name ${level}_[string tolower $corner]
file delete -force $out/$name.summary
set key port_clocks_$level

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

if {$stage ne "route"} {
    set text "$level is taken from its $stage stage, which has no clock tree, so its port registers have no arrival to judge"
    if {[pending $key]} {
        puts "PENDING $key: $text, listed in signoff/pending"
        exit 0
    }
    puts "FAIL $key: $text"
    exit 1
}

set libs [flow_env LIBS_$corner]
if {$level eq "ulcomb_top"} { lappend libs [flow_env CLOCKS_PART_LIB] }
define_corners $corner
foreach lib $libs { read_liberty -corner $corner [readable $lib] }
read_verilog [readable [flow_env CLOCKS_NETLIST]]
if {![link_design $level]} { fail_input "$level does not link" }
read_spef [readable [flow_env CLOCKS_SPEF]]
set ::clock_tree_built 1
set sdc [readable [flow_env CLOCKS_SDC]]
if {[catch {read_sdc $sdc} message]} { fail_input "$sdc: $message" }
set_propagated_clock [all_clocks]

# Registers of the level's own tree
# Memories, clock gates and the partitions' models are no sinks of the tree.
proc own_register {pin} {
    set cell [get_cells -of_objects $pin]
    expr {![get_property $cell is_macro] && ![get_property $cell is_memory]
        && ![get_property $cell is_clock_gate] && [get_property $cell ref_name] ne "ulcomb_part"}
}

# The arrival of a register is taken midway between its early and late latency.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail_input "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Port registers: those that an input reaches and those that reach an output.
# Clock ports and the mode pins, which case analysis holds, have no port path.
set mode_pins {scan_en test_mode}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports || $port_name in $mode_pins} continue
    lappend inputs $port
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only] { dict set port_cells [get_full_name [get_cells -quiet -of_objects $pin]] 1 }
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} { dict set port_cells [get_full_name $cell] 1 }
}

# Every register's arrival, with a mark on the port registers, for comparisons between layouts
set summary [open $out/$name.summary w]
set arrivals [open $out/$name.arrivals w]
set failures 0
set clocks_seen 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set times {}
    set port_pins {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {![own_register $pin]} continue
        set time [arrival $pin]
        lappend times $time
        set port [dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]
        if {$port} { lappend port_pins $pin $time }
        puts $arrivals [format "%s %s %.2f %s" $clock_name [get_full_name $pin] $time [expr {$port ? "port" : "core"}]]
    }
    if {![llength $times]} { fail_input "clock $clock_name reaches no register of $level" }
    if {![llength $port_pins]} { fail_input "clock $clock_name has no port register in $level" }
    incr clocks_seen
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    set earliest 1e9
    set latest -1e9
    set worst -1
    set worst_pin ""
    foreach {pin time} $port_pins {
        set earliest [expr {min($earliest, $time)}]
        set latest [expr {max($latest, $time)}]
        set offset [expr {abs($time - $mean)}]
        if {$offset > $worst} {
            set worst $offset
            set worst_pin $pin
        }
    }
    set worst_net [get_full_name [get_nets -of_objects $worst_pin]]
    set count [expr {[llength $port_pins] / 2}]
    puts [format "INFO %s %s %s: mean arrival %.1f ps over %d registers, %d port registers from %.1f to %.1f ps (skew %.1f ps)" \
        $level [string tolower $corner] $clock_name $mean [llength $times] $count $earliest $latest [expr {$latest - $earliest}]]
    puts [format "INFO %s %s %s: farthest from the mean %s by %.1f ps, on clock net %s" \
        $level [string tolower $corner] $clock_name [get_full_name $worst_pin] $worst $worst_net]
    puts $summary [format "%s mean_ps %.1f registers %d port_registers %d earliest_ps %.1f latest_ps %.1f skew_ps %.1f worst_offset_ps %.1f worst_net %s" \
        $clock_name $mean [llength $times] $count $earliest $latest [expr {$latest - $earliest}] $worst $worst_net]

    set text [format "%s %s %s port registers within %.1f ps of the mean, limit %s ps" $level [string tolower $corner] $clock_name $worst $limit]
    if {$worst <= $limit} {
        puts "PASS $key: $text"
    } elseif {[pending $key]} {
        puts "PENDING $key: $text, listed in signoff/pending"
    } else {
        puts "FAIL $key: $text"
        incr failures
    }
}
close $summary
close $arrivals
if {!$clocks_seen} { fail_input "no clock in $sdc" }
exit [expr {$failures ? 1 : 0}]
