# Clock arrivals at the partition pins and the port registers, for the loaded corners

# Register clock pins on port paths: those behind an input and those ahead of an output.
proc port_register_clock_pins {} {
    set clock_ports [get_ports {clk pclk}]
    set inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $clock_ports $port] < 0 && [get_full_name $port] ni {scan_en test_mode}} { lappend inputs $port }
    }
    set registers [all_registers -cells]
    set names {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {[lsearch -exact $registers $cell] >= 0} { dict set names [get_full_name $cell] 1 }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[lsearch -exact $registers $cell] >= 0} { dict set names [get_full_name $cell] 1 }
    }
    set pins {}
    foreach name [dict keys $names] {
        foreach pin [get_pins -quiet $name/CLK] { lappend pins $pin }
    }
    return $pins
}

# Clock pins of the top's own registers on a clock: no macros, no clock gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

# Late arrival at each pin: mean, spread and the widest offset from the mean
proc arrival_spread {pins} {
    set values [lmap pin $pins { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    list $mean $lowest $highest [expr {max($highest - $mean, $mean - $lowest)}]
}

# Partition clock pins with the partition's own insertion, against the top's port registers
proc report_clock_balance {file} {
    set out [open $file w]
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == ulcomb_part" *] { get_full_name $cell }]]
    set part_pins [lmap name $partitions { get_pins $name/clk }]
    lassign [arrival_spread $part_pins] mean lowest highest offset
    puts $out [format "partition_clock_pins %d mean_ps %.1f spread_ps %.1f" [llength $part_pins] $mean [expr {$highest - $lowest}]]
    foreach pin $part_pins {
        puts $out [format "  %s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    set ports [port_register_clock_pins]
    foreach clock {clk pclk} {
        set pins [lsearch -all -inline -exact -index 1 [lmap pin $ports { list $pin [get_full_name [lindex [get_property $pin clocks] 0]] }] $clock]
        set pins [lmap entry $pins { lindex $entry 0 }]
        if {![llength $pins]} continue
        lassign [arrival_spread $pins] mean lowest highest offset
        puts $out [format "port_registers_%s %d mean_ps %.1f min_ps %.1f max_ps %.1f widest_from_mean_ps %.1f" \
            $clock [llength $pins] $mean $lowest $highest $offset]
    }
    close $out
    report_clock_latency -include_internal_latency -digits 1 >> $file
    report_clock_skew -include_internal_latency -digits 1 >> $file
}
