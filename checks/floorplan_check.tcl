# Floorplan and scan targets of one level, held against its placed DEF and its flow's settings

# Targets by level
set targets {
    ulcomb_part {
        utilization_pct 62 utilization_band 2
        routing_top M6
        chains 16
        sides {
            west {smp_in_* psum_in_*}
            east {smp_out_* psum_out_*}
            north {wr_* clk rst_n scan_en scan_in* scan_out*}
        }
    }
    ulcomb_top {
        routing_top M7
        chains 16
        partitions 4 channel_max 12.0
        memories 8 memory_groups 2
        sides {
            west {fft_*}
            east {lyr_*}
            north {bfw_* apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}
        }
    }
}
set slvt_max_pct 25
set sync_first_stage {*meta*}

set failures 0
proc pass {item text} { puts "PASS $item: $text" }
proc fail {item text} {
    incr ::failures
    puts "FAIL $item: $text"
}

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL input: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        puts "FAIL input: cannot read $path"
        exit 1
    }
    return $path
}

# Inputs
set level [env_value CHECK_LEVEL]
if {![dict exists $targets $level]} {
    puts "FAIL input: no targets for level $level"
    exit 1
}
set target [dict get $targets $level]
set def [readable [env_value CHECK_DEF]]
set flow_dir [env_value CHECK_FLOW]
foreach lef [concat [env_value TECH_LEF] [env_value CELL_LEFS] [env_value MACRO_LEFS]] {
    if {[catch {read_lef [readable $lef]} message]} {
        puts "FAIL input: $lef: $message"
        exit 1
    }
}
if {[catch {read_def $def} message]} {
    puts "FAIL input: $def: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    puts "FAIL input: $def does not hold $level"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Cells by kind
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    }
}
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Every instance placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { fail placed "$unplaced instances are not placed" } else { pass placed "[llength [$block getInsts]] instances" }

# Utilization, of the die: the partition's core is its die
set die [$block getDieArea]
set core_area [expr {[um [$die dx]] * [um [$die dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $target utilization_pct]} {
    set goal [dict get $target utilization_pct]
    set band [dict get $target utilization_band]
    if {abs($utilization - $goal) > $band} {
        fail utilization [format "%.1f%% of the die, target %d%% within %d points" $utilization $goal $band]
    } else {
        pass utilization [format "%.1f%% of the die, target %d%%" $utilization $goal]
    }
} else {
    puts [format "INFO utilization: %.1f%% of the die, no target at this level" $utilization]
}

# SLVT share
set slvt 0
foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
if {![llength $cells]} {
    fail slvt "no standard cells found"
} else {
    set share [expr {100.0 * $slvt / [llength $cells]}]
    set text [format "%d of %d cells, %.1f%%, at most %d%%" $slvt [llength $cells] $share $slvt_max_pct]
    if {$share > $slvt_max_pct} { fail slvt $text } else { pass slvt $text }
}

# Pin sides
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set wrong {}
set unmatched {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {side patterns} [dict get $target sides] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set want $side }
        }
    }
    if {$want eq ""} { lappend unmatched $name ; continue }
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name (unplaced)"
        continue
    }
    set side [side_of $bterm]
    if {$side ne $want} { lappend wrong "$name on $side, not $want" }
    incr counted
}
if {[llength $unmatched]} { fail pin_sides "no side given for [llength $unmatched] ports, such as [lindex $unmatched 0]" }
if {[llength $wrong]} {
    fail pin_sides "[llength $wrong] ports on the wrong side, such as [lindex $wrong 0]"
} elseif {![llength $unmatched]} {
    pass pin_sides "$counted ports"
}

# Routing layers
# The flow's own setting must name the target as its top layer, and no
# signal pin or wire of the DEF may lie above it.
set tech [[ord::get_db] getTech]
set top_layer [dict get $target routing_top]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set settings {}
foreach script [glob -nocomplain -directory $flow_dir *.tcl] {
    set text [read [set channel [open $script]]]
    close $channel
    foreach {line low high} [regexp -all -inline -line {^\s*set_routing_layers\s.*-signal\s+(M\d)-(M\d)} $text] {
        lappend settings [list [file tail $script] $high]
    }
}
if {![llength $settings]} {
    fail routing_layers "no set_routing_layers -signal in $flow_dir"
} else {
    foreach setting $settings {
        lassign $setting script high
        if {$high ne $top_layer} {
            fail routing_layers "$script routes signals up to $high, target $top_layer"
        } else {
            pass routing_layers "$script routes signals up to $high"
        }
    }
}
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "pin [$bterm getName] on [$layer getName]" }
        }
    }
}
# A routed net's layers, read entry by entry from its wire; a via counts with the layer
# it reaches.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "net [$net getName] on [$layer getName]" ; break }
    }
}
if {[llength $above]} {
    fail routing_layers "[llength $above] signal shapes above $top_layer, such as [lindex $above 0]"
} else {
    pass routing_layers "no signal pin or wire above $top_layer"
}

# Macros
proc orient_of {inst} { $inst getOrient }
proc box_um {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend outside [$inst getName]
    }
}
if {[llength $outside]} { fail macros "[llength $outside] macros outside the die, such as [lindex $outside 0]" }

if {$level eq "ulcomb_top"} {
    # Partition row
    set partitions [instances_of ulcomb_part]
    set expected [dict get $target partitions]
    set faults {}
    if {[llength $partitions] != $expected} { lappend faults "[llength $partitions] partitions, $expected expected" }
    set row_y ""
    set previous ""
    foreach inst [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] {
        lassign [box_um $inst] x0 y0 x1 y1
        if {[orient_of $inst] ne "R0"} { lappend faults "[$inst getName] is [orient_of $inst], not R0" }
        if {$row_y eq ""} { set row_y $y0 } elseif {abs($y0 - $row_y) > 0.001} { lappend faults "[$inst getName] is off the row by [format %.3f [expr {$y0 - $row_y}]] um" }
        if {$previous ne ""} {
            lassign [box_um $previous] px0 py0 px1 py1
            set gap [expr {$x0 - $px1}]
            if {$gap <= 0 || $gap > [dict get $target channel_max]} {
                lappend faults [format "channel %s to %s is %.3f um" [$previous getName] [$inst getName] $gap]
            }
        }
        set previous $inst
    }
    set names [lmap inst [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] { $inst getName }]
    if {$names ne [lsort -dictionary $names]} { lappend faults "row order west to east is $names" }
    if {[llength $faults]} { fail partition_row [join $faults "; "] } else { pass partition_row "$expected partitions in R0, one row, channels within [dict get $target channel_max] um" }

    # Keep-outs: margins and channels beside the partitions
    # The gaps run from the die edges and between the partitions, over the
    # partitions' height. A blockage may stop short of the die edge and the
    # bottom by the core inset, which holds no rows.
    set inset [expr {round(2.0 * $dbu)}]
    set ordered [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    set edges [list [$die xMin]]
    set row_bottom [$die yMax]
    set row_top [$die yMin]
    foreach inst $ordered {
        set box [$inst getBBox]
        lappend edges [$box xMin] [$box xMax]
        set row_bottom [expr {min($row_bottom, [$box yMin])}]
        set row_top [expr {max($row_top, [$box yMax])}]
    }
    lappend edges [$die xMax]
    set intruders {}
    set open_areas {}
    foreach {left right} $edges {
        if {$right - $left <= 0} continue
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] < $row_top && [$box yMax] > $row_bottom} {
                lappend intruders [$inst getName]
            }
        }
        set need_left [expr {$left == [$die xMin] ? $left + $inset : $left}]
        set need_right [expr {$right == [$die xMax] ? $right - $inset : $right}]
        set need_bottom [expr {$row_bottom == [$die yMin] ? $row_bottom + $inset : $row_bottom}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [$box xMin] <= $need_left && [$box xMax] >= $need_right
                && [$box yMin] <= $need_bottom && [$box yMax] >= $row_top} { set covered 1 }
        }
        if {!$covered} { lappend open_areas [format "%.3f to %.3f um" [um $left] [um $right]] }
    }
    if {[llength $intruders]} { fail keep_outs "[llength $intruders] cells in the margins or channels, such as [lindex $intruders 0]" }
    if {[llength $open_areas]} { fail keep_outs "no hard blockage over [join $open_areas {, }]" }
    if {![llength $intruders] && ![llength $open_areas]} { pass keep_outs "margins and channels blocked and free of cells" }

    # Section-buffer memories in groups
    set memories [instances_of fakeram_256x64]
    set xs [lsort -real [lmap inst $memories { lindex [box_um $inst] 0 }]]
    set groups 1
    for {set i 1} {$i < [llength $xs]} {incr i} {
        if {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]] > 40.0} { incr groups }
    }
    if {[llength $memories] != [dict get $target memories] || $groups != [dict get $target memory_groups]} {
        fail memories "[llength $memories] memories in $groups groups, expected [dict get $target memories] in [dict get $target memory_groups]"
    } else {
        pass memories "[llength $memories] memories in $groups groups"
    }
} else {
    # Banks in facing pairs: within a row, each west bank has its pins on its
    # east edge (MY or R180) and its partner to the east has them on its west
    # edge (R0 or MX).
    set banks [instances_of fakeram_256x64]
    set rows {}
    foreach inst $banks { dict lappend rows [lindex [box_um $inst] 1] $inst }
    set faults {}
    dict for {y members} $rows {
        set members [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
        if {[llength $members] % 2} { lappend faults "row at $y um has [llength $members] banks" ; continue }
        foreach {west east} $members {
            if {[orient_of $west] ni {MY R180} || [orient_of $east] ni {R0 MX}} {
                lappend faults "[$west getName] [orient_of $west] and [$east getName] [orient_of $east] do not face each other"
            }
        }
    }
    if {[llength $banks] != 16} { lappend faults "[llength $banks] banks, 16 expected" }
    if {[llength $faults]} { fail bank_pairs "[llength $faults] faults, such as [lindex $faults 0]" } else { pass bank_pairs "[llength $banks] banks in facing pairs" }
    puts "INFO keep_outs: the partition has no keep-out of its own"
}

# Scan chains
# Each chain is traced from its scan_in port through buffers and inverters to
# the next SI (or a lockup latch's D), and on from that element's output.
proc driver_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    return ""
}
proc is_repeater {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}
# Scan loads of a net, seen through repeaters
proc scan_loads {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list cell $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list cell $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm]
            } elseif {[is_repeater $inst]} {
                set out [output_of $inst]
                if {$out ne "NULL"} { lappend todo [$out getNet] }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
    }
    return $found
}
# Clock port behind a clock pin, through repeaters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set port [driver_port $net]
        if {$port ne ""} { return $port }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc scan_output {inst} {
    set master [[$inst getMaster] getName]
    set term [$inst findITerm [expr {[string match DLL* $master] ? "Q" : "QN"}]]
    return [$term getNet]
}

set flops [instances_of SDF*]
set on_chain {}
set chain_faults {}
set lengths {}
set partitions [instances_of ulcomb_part]
for {set k 0} {$k < [dict get $target chains]} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL"} { lappend chain_faults "no port scan_in\[$k\]" ; continue }
    set net [$port getNet]
    set length 0
    set previous_clock ""
    set previous ""
    set ended ""
    set entered 0
    while {$ended eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $k has [llength $loads] scan loads after [expr {$previous eq "" ? "scan_in\[$k\]" : [$previous getName]}]"
            set ended fault
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "cell"} {
            if {[dict exists $on_chain $object]} {
                lappend chain_faults "chain $k meets [$object getName] a second time"
                set ended fault
                break
            }
            dict set on_chain $object $k
            set clock [clock_root [$object findITerm CLK]]
            set is_latch [string match DLL* [[$object getMaster] getName]]
            if {$clock eq ""} { lappend chain_faults "no clock port found behind [$object getName]" }
            # A lockup latch takes the clock of the element ahead of it and hands its
            # bit on half a cycle later; without one the chain may not change clock.
            if {$is_latch} {
                if {$previous_clock ni [list "" $clock]} {
                    lappend chain_faults "chain $k has the lockup latch [$object getName] on $clock after a $previous_clock element"
                }
                set previous_clock latch
            } else {
                if {$previous_clock ni [list "" latch $clock]} {
                    lappend chain_faults "chain $k passes from $previous_clock to $clock at [$object getName] without a lockup latch"
                }
                set previous_clock $clock
                incr length
            }
            set previous $object
            set net [scan_output $object]
        } elseif {$kind eq "port"} {
            set ended [$object getName]
        } else {
            # Partitions carry the chain on in row order, each on clk.
            set want [lindex $partitions $entered]
            set got "[[$object getInst] getName]/[[$object getMTerm] getName]"
            if {$want eq "" || $got ne "[$want getName]/scan_in\[$k\]"} {
                lappend chain_faults "chain $k enters $got, not [expr {$want eq "" ? "a port" : "[$want getName]/scan_in\[$k\]"}]"
                set ended fault
                break
            }
            if {$previous_clock ni {"" latch clk}} {
                lappend chain_faults "chain $k passes from $previous_clock into $got without a lockup latch"
            }
            incr entered
            set previous_clock clk
            set previous ""
            set net [[$want findITerm "scan_out\[$k\]"] getNet]
        }
    }
    if {$ended eq "fault"} continue
    if {$previous ne "" && [string match $sync_first_stage [$previous getName]]} {
        lappend chain_faults "chain $k ends on the synchronizer stage [$previous getName]"
    }
    if {$ended ne "scan_out\[$k\]"} { lappend chain_faults "chain $k ends at $ended, not scan_out\[$k\]" }
    # scan_out is timed on clk, so in func mode a chain's last element drives a clk
    # port and must itself be on clk.
    if {$previous_clock ni {"" clk}} {
        lappend chain_faults "chain $k ends on a $previous_clock element, but scan_out\[$k\] is a clk port"
    }
    if {$entered != [llength $partitions]} {
        lappend chain_faults "chain $k passes through $entered of [llength $partitions] partitions"
    }
    lappend lengths $length
}
set missing {}
foreach inst $flops {
    if {![dict exists $on_chain $inst]} { lappend missing [$inst getName] }
}
if {[llength $missing]} { lappend chain_faults "[llength $missing] scan flops on no chain, such as [lindex $missing 0]" }
set plain [instances_of DFF*]
if {[llength $plain]} { lappend chain_faults "[llength $plain] flops without scan, such as [[lindex $plain 0] getName]" }
set enable [[$block findBTerm scan_en] getNet]
set loose 0
set reached {}
set todo [list $enable]
while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $reached $net]} continue
    dict set reached $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} { lappend todo [[output_of [$iterm getInst]] getNet] }
    }
}
foreach inst $flops {
    if {![dict exists $reached [[$inst findITerm SE] getNet]]} { incr loose }
}
if {$loose} { lappend chain_faults "$loose scan flops with SE off scan_en" }
if {[llength $chain_faults]} {
    fail scan_chains "[llength $chain_faults] faults: [join [lrange $chain_faults 0 4] {; }]"
} else {
    pass scan_chains "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [llength $flops] flops"
}

if {$failures} {
    puts "floorplan check of $level: $failures failed"
    exit 1
}
puts "floorplan check of $level: all passed"
exit 0
