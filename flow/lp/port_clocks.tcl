# Port registers' clocks brought back toward their released arrivals, after routing
#
# The drop-in rule keeps every port register within 10 ps of its released arrival at SS
# and at FF, as the port clock check measures it on sign-off's parasitics: midway between
# the early and late latency, one corner at a time. The tree builder places the port
# registers anywhere within its skew bound, and the respin's first routed layout had 36
# of them from 10 to 16 ps early at SS (16 at FF), all on the east and north edges. A
# port register that arrives early is moved onto a buffer of its own, placed beside it
# on its leaf net; registers of one leaf share one. The buffer comes from the root delay
# cells, the one that leaves the group's registers nearest their released arrivals at
# both corners, and none where none brings them within the aim. The smallest buffer adds
# about 15 to 20 ps at SS, too much for a register 8 to 12 ps early, so each leaf buffer
# of a register beyond the threshold first takes the size and flavour that bring its port
# registers nearest. Moving registers to another leaf instead changed the leaves' loads:
# the registers left on a leaf that lost some came 8 ps earlier.
#
# Arrivals here are read on the router's extraction with both corners loaded, from the
# clock path of each register's worst path at each corner; on the respin's first layout
# they read within 1.3 ps of the port clock check's at SS and 0.3 to 2.1 ps below them
# at FF.

# The released partition's port register arrivals, from the reference that the clock
# rules check reads: a dict of pin name to arrival (ps).
proc released_port_clocks {path} {
    set handle [open $path]
    set ports {}
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "port"} { dict set ports [lindex $line 1] [lindex $line 2] }
    }
    close $handle
    if {![dict size $ports]} { error "port clocks: no port register in $path" }
    return $ports
}

# A register clock pin's latency at one corner, early or late, from the clock path of its
# worst path as the timer reports it
proc clock_pin_latency {pin corner delay} {
    set name [get_full_name $pin]
    with_output_to_variable text {
        report_checks -from $pin -corner $corner -path_delay $delay -format full_clock_expanded
    }
    foreach line [split $text \n] {
        if {[string first " $name " $line] >= 0 && [string is double -strict [lindex $line 1]]} {
            return [lindex $line 1]
        }
    }
    error "port clocks: no clock arrival at $name at $corner ($delay)"
}

proc clock_pin_midpoint {pin corner} {
    expr {([clock_pin_latency $pin $corner max] + [clock_pin_latency $pin $corner min]) / 2.0}
}

# Offsets of some clock pins from their released arrivals: a dict of pin name to
# {SS offset, FF offset}
proc port_clock_offsets {names released_ss released_ff} {
    set offsets {}
    foreach name $names {
        set pin [get_pins $name]
        dict set offsets $name [list [expr {[clock_pin_midpoint $pin SS] - [dict get $released_ss $name]}] \
                                     [expr {[clock_pin_midpoint $pin FF] - [dict get $released_ff $name]}]]
    }
    return $offsets
}

proc worst_port_clock_offset {offsets} {
    set worst 0.0
    dict for {name pair} $offsets {
        foreach value $pair { if {abs($value) > abs($worst)} { set worst $value } }
    }
    return $worst
}

# Port registers of the respin that were port registers of the released partition: those
# that an input reaches and those that reach an output, as the port clock check takes them
proc respin_port_registers {released} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk scan_en}} continue
        lappend inputs $port
    }
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only] { dict set cells [get_full_name [get_cells -quiet -of_objects $pin]] 1 }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} { dict set cells [get_full_name $cell] 1 }
    }
    set names {}
    dict for {name arrival} $released {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} { lappend names $name }
    }
    return $names
}

# The leaf buffer's size and flavour for the port registers of one leaf: of the cells, the
# one that leaves them nearest their released arrivals, while the leaf's slew stays within
# the bound; the fast cells are tried only where none of the others brings them within
# the threshold, since a faster leaf takes setup from the paths into its registers.
# Returns the cell, or nothing where no cell does better by a picosecond.
proc port_clock_leaf_size {net cells fast_cells threshold max_slew released_ss released_ff} {
    set members {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
        if {[dict exists $released_ss [get_full_name $pin]]} { lappend members [get_full_name $pin] }
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    if {![string match clkbuf_leaf_* [get_full_name $driver]]} { return "" }
    set master [get_property $driver ref_name]
    set sinks [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set before [worst_port_clock_offset [port_clock_offsets $members $released_ss $released_ff]]
    set best [list $master $before]
    foreach tier [list $cells $fast_cells] {
        if {abs([lindex $best 1]) <= $threshold} break
        foreach cell $tier {
            if {$cell eq $master} continue
            begin_try
            replace_cell $driver $cell
            set worst [worst_port_clock_offset [port_clock_offsets $members $released_ss $released_ff]]
            set slew 0.0
            foreach pin $sinks { set slew [expr {max($slew, [get_property $pin slew_max])}] }
            undo_try
            if {$slew <= $max_slew && abs($worst) < abs([lindex $best 1]) - 1.0} { set best [list $cell $worst] }
        }
    }
    lassign $best cell worst
    if {$cell eq $master} { return "" }
    replace_cell $driver $cell
    puts [format "port clocks: leaf %s from %s to %s, %d port registers, worst offset %.1f ps, was %.1f ps" \
        [get_full_name $driver] $master $cell [llength $members] $worst $before]
    return $cell
}

# One buffer for some registers of one leaf net, placed amid them: of the cells, the one
# that leaves the registers nearest their released arrivals, if it brings all of them
# within the aim at both corners. Returns the cell, or nothing.
proc port_clock_buffer {members cells aim offsets released_ss released_ff} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sx 0
    set sy 0
    foreach name $members {
        lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set location [list [expr {$sx / [llength $members] / double($dbu)}] [expr {$sy / [llength $members] / double($dbu)}]]
    set before [worst_port_clock_offset [dict filter $offsets script {name pair} { expr {$name in $members} }]]
    set best {}
    foreach cell $cells {
        begin_try
        insert_buffer -buffer_cell $cell -load_pins [get_pins $members] -location $location \
            -buffer_name port_clock_delay -net_name port_clock_delay
        set worst [worst_port_clock_offset [port_clock_offsets $members $released_ss $released_ff]]
        undo_try
        if {abs($worst) <= $aim && ($best eq "" || abs($worst) < abs([lindex $best 1]))} { set best [list $cell $worst] }
    }
    if {$best eq ""} { return "" }
    lassign $best cell worst
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $members 0]]]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $members] -location $location \
        -buffer_name port_clock_delay -net_name port_clock_delay]
    # Later repairs and the recovery leave it as it is.
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    puts [format "port clocks: %d registers of %s onto a %s, worst offset %.1f ps, was %.1f ps" \
        [llength $members] $net $cell $worst $before]
    return $cell
}

# The size and flavour of the buffer above a leaf whose registers its own size leaves
# beyond the threshold, for the port registers of every leaf that it feeds, chosen as a
# leaf's, with the slew at the leaves' inputs and registers within the bound. A leaf that
# the tree builder spread over tens of microns can arrive late at its far registers, where
# no size of its buffer helps. Returns the cell, or nothing where no cell does better by
# half a picosecond.
proc port_clock_parent_size {net cells fast_cells threshold max_slew released_ss released_ff} {
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    if {![string match clkbuf_leaf_* [get_full_name $leaf]]} { return "" }
    set feed [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $feed -filter "direction == output"]]
    if {$driver eq "" || ![string match clkbuf_* [get_full_name $driver]]} { return "" }
    set members {}
    set sinks [get_pins -of_objects $feed -filter "direction == input"]
    foreach pin [get_pins -of_objects $feed -filter "direction == input"] {
        if {[dict exists $released_ss [get_full_name $pin]]} { lappend members [get_full_name $pin] }
        set cell [get_cells -of_objects $pin]
        if {![string match clkbuf_leaf_* [get_full_name $cell]]} continue
        set below [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        foreach sink [get_pins -of_objects $below -filter "direction == input"] {
            lappend sinks $sink
            if {[dict exists $released_ss [get_full_name $sink]]} { lappend members [get_full_name $sink] }
        }
    }
    set master [get_property $driver ref_name]
    set before [worst_port_clock_offset [port_clock_offsets $members $released_ss $released_ff]]
    set best [list $master $before]
    foreach tier [list $cells $fast_cells] {
        if {abs([lindex $best 1]) <= $threshold} break
        foreach cell $tier {
            if {$cell eq $master} continue
            begin_try
            replace_cell $driver $cell
            set worst [worst_port_clock_offset [port_clock_offsets $members $released_ss $released_ff]]
            set slew 0.0
            foreach pin $sinks { set slew [expr {max($slew, [get_property $pin slew_max])}] }
            undo_try
            if {$slew <= $max_slew && abs($worst) < abs([lindex $best 1]) - 0.5} { set best [list $cell $worst] }
        }
    }
    lassign $best cell worst
    if {$cell eq $master} { return "" }
    replace_cell $driver $cell
    puts [format "port clocks: %s above %s from %s to %s, %d port registers, worst offset %.1f ps, was %.1f ps" \
        [get_full_name $driver] [get_full_name $leaf] $master $cell [llength $members] $worst $before]
    return $cell
}

# Moves the early port registers onto buffers. threshold: the offset (ps, at either
# corner) below which a register is moved; aim: the offset (ps) that each register of a
# moved group must stay within at both corners; spread: the widest spread of SS offsets
# (ps) that one buffer serves. cells: the buffers' cells; leaf_cells and leaf_fast_cells:
# the cells that a leaf buffer and the buffer above it may take, the fast ones where the
# others leave a register beyond the threshold; max_slew: the slew bound at a leaf's sinks
# (ps).
# Returns the count of leaf buffers and buffers above them resized and buffers added.
proc align_port_clocks {reference_dir cells leaf_cells leaf_fast_cells max_slew threshold aim spread} {
    set released_ss [released_port_clocks $reference_dir/released_clocks_ss.txt]
    set released_ff [released_port_clocks $reference_dir/released_clocks_ff.txt]
    set names [respin_port_registers $released_ss]
    set offsets [port_clock_offsets $names $released_ss $released_ff]
    puts [format "port clocks: %d port registers, worst %.1f ps from the released arrival" \
        [llength $names] [worst_port_clock_offset $offsets]]

    # The leaves of the registers beyond the threshold take the size and flavour that
    # bring their port registers nearest; those still early then go, by leaf net, onto
    # buffers.
    set leaves {}
    dict for {name pair} $offsets {
        lassign $pair ss ff
        if {max(abs($ss), abs($ff)) <= $threshold} continue
        dict set leaves [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
    set resized 0
    foreach net [dict keys $leaves] {
        if {[port_clock_leaf_size $net $leaf_cells $leaf_fast_cells $threshold $max_slew $released_ss $released_ff] ne ""} { incr resized }
    }
    puts "port clocks: $resized of [dict size $leaves] leaf buffers of early or late port registers resized"

    # The buffers above the leaves whose registers are still beyond the threshold
    set offsets [port_clock_offsets $names $released_ss $released_ff]
    set leaves {}
    dict for {name pair} $offsets {
        lassign $pair ss ff
        if {max(abs($ss), abs($ff)) <= $threshold} continue
        dict set leaves [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
    set parents 0
    foreach net [dict keys $leaves] {
        if {[port_clock_parent_size $net $leaf_cells $leaf_fast_cells $threshold $max_slew $released_ss $released_ff] ne ""} { incr parents }
    }
    puts "port clocks: $parents buffers above [dict size $leaves] leaves of early or late port registers resized"
    set offsets [port_clock_offsets $names $released_ss $released_ff]
    set groups {}
    dict for {name pair} $offsets {
        lassign $pair ss ff
        if {min($ss, $ff) >= -$threshold} continue
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        dict lappend groups $net $name
    }

    # A leaf's early registers are taken in runs of offsets within the spread that one
    # buffer can serve; a run that no cell brings within the aim is tried one register at
    # a time.
    set added 0
    set moved 0
    set left {}
    dict for {net members} $groups {
        set sorted [lsort -real -index 1 [lmap name $members { list $name [lindex [dict get $offsets $name] 0] }]]
        set runs {}
        set run {}
        foreach item $sorted {
            lassign $item name offset
            if {[llength $run] && $offset - $first > $spread} {
                lappend runs $run
                set run {}
            }
            if {![llength $run]} { set first $offset }
            lappend run $name
        }
        lappend runs $run
        foreach run $runs {
            set result [port_clock_buffer $run $cells $aim $offsets $released_ss $released_ff]
            if {$result eq "" && [llength $run] > 1} {
                foreach name $run {
                    set one [port_clock_buffer [list $name] $cells $aim $offsets $released_ss $released_ff]
                    if {$one eq ""} { lappend left $name } else { incr added; incr moved }
                }
            } elseif {$result eq ""} {
                lappend left {*}$run
            } else {
                incr added
                incr moved [llength $run]
            }
        }
    }
    puts "port clocks: $moved early port registers on $added buffers of their own"
    if {[llength $left]} {
        puts "port clocks: no cell brought [llength $left] early port registers within $aim ps: [join $left {, }]"
    }
    return [expr {$resized + $parents + $added}]
}

# The offsets once the buffers are routed, for the stage's log. Returns the count of port
# registers beyond the threshold.
proc report_port_clocks {reference_dir threshold} {
    set released_ss [released_port_clocks $reference_dir/released_clocks_ss.txt]
    set released_ff [released_port_clocks $reference_dir/released_clocks_ff.txt]
    set names [respin_port_registers $released_ss]
    set offsets [port_clock_offsets $names $released_ss $released_ff]
    set beyond 0
    dict for {name pair} $offsets {
        foreach value $pair { if {abs($value) > $threshold} { incr beyond; break } }
    }
    puts [format "port clocks: %d port registers, worst %.1f ps from the released arrival, %d beyond %.1f ps" \
        [llength $names] [worst_port_clock_offset $offsets] $beyond $threshold]
    return $beyond
}
