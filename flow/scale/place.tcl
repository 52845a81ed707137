# Placement step: new cells near the cells they connect to, legal sites for them alone,
# new scan flops stitched into the top's segment of the chains, fill

source flow/common/setup.tcl
source flow/scale/scan_links.tcl

read_corner_libs SS
read_db [flow_env NETLIST_ODB]
set ::clock_tree_built 1
read_sdc [flow_env TOP_SDC]
set_platform_rc
source [flow_env NETLIST_CHANGES]
set block [ord::get_db_block]
set db [ord::get_db]
set dir [flow_env STAGE_DIR]
set chains 16

set new {}
foreach name $eco_added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "place: no new cell $name" }
    dict set new $inst 1
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    center [[$iterm getInst] getBBox]
}

# Where a new cell belongs: the pins of placed cells and ports on its nets. Scan pins,
# clocks and nets of more than 16 pins are left out, since their far ends say nothing
# of where the cell belongs.
set points {}
proc neighbour_points {inst {widest 16}} {
    global new points
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {SE SI}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $widest} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {![dict exists $new $neighbour]} {
                lappend found [pin_point $other]
            } elseif {[dict exists $points $neighbour]} {
                lappend found [dict get $points $neighbour]
            }
        }
        foreach bterm [$net getBTerms] { lappend found [center [$bterm getBBox]] }
    }
    return $found
}

proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

# New registers go first. A new bit of a register of the start (vector_shift of the
# framer, config_hold of the synchronizer) goes to the median of the start's bits, and a
# new register to the median of its unit's flops, so that a unit keeps its registers
# where the floorplan put them. Left to their neighbours, the framer's new shift bits
# drifted toward the formatter, away from the logic that loads them, and carried the
# worst setup paths of the first trial.
proc bank_name {name} {
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub {(\\\[[0-9]+\\\])+$} $name {} name
    return $name
}
set bank_flops {}
set unit_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $new $inst] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set point [center [$inst getBBox]]
    dict lappend bank_flops [bank_name [$inst getName]] $point
    dict lappend unit_flops [lindex [split [$inst getName] .] 0] $point
}
set anchored {bank 0 unit 0}
foreach inst [dict keys $new] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set bank [bank_name [$inst getName]]
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $bank_flops $bank]} {
        set found [dict get $bank_flops $bank]
        dict incr anchored bank
    } elseif {[dict exists $unit_flops $unit]} {
        set found [dict get $unit_flops $unit]
        dict incr anchored unit
    } else {
        continue
    }
    dict set points $inst [list [median [lmap p $found { lindex $p 0 }]] [median [lmap p $found { lindex $p 1 }]]]
}
puts "place: [dict get $anchored bank] new flops at their register's bits, [dict get $anchored unit] at their unit's flops"

# The other cells go next to placed ones first, then to those that meet only new cells,
# round by round, each at the median of its neighbours. Cells on wide nets alone
# (buffers of a new fanout tree) take those nets' pins once nothing else is left.
set pending [lmap inst [dict keys $new] { if {[dict exists $points $inst]} continue ; set inst }]
set others [llength $pending]
set rounds 0
set widest 16
while {[llength $pending]} {
    set left {}
    foreach inst $pending {
        set found [neighbour_points $inst $widest]
        if {![llength $found]} { lappend left $inst ; continue }
        dict set points $inst [list [median [lmap p $found { lindex $p 0 }]] [median [lmap p $found { lindex $p 1 }]]]
    }
    if {[llength $left] == [llength $pending]} {
        if {$widest > 16} { error "place: [llength $left] new cells reach no placed cell, such as [[lindex $left 0] getName]" }
        set widest 1000000
    }
    set pending $left
    incr rounds
}
dict for {inst point} $points {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
puts "place: $others other new cells at the median of their neighbours, in $rounds rounds"

# Legal sites for the new cells alone. Fill comes out first, since locked fillers
# stay, and every other cell is locked until the new ones are legal.
proc legalize {movable {spread 0}} {
    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable $inst]} continue
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    # The new logic of each unit meets at a few points, so it is spread to the strip's
    # placement density before it is made legal. Legalized straight from those points,
    # it left about 9,300 router violations where new cells filled every site round
    # apb_regs and cfg_sync. The placer resizes nothing here.
    if {$spread} { global_placement -incremental -density 0.6 -keep_resize_below_overflow 0 }
    detailed_placement
    dict for {inst value} $status { $inst setPlacementStatus $value }
}
remove_fillers
legalize $new 1

# Scan chains
# Each chain runs from u_part3's scan output through the top's own flops to its
# scan_out port. The element list of a chain is read back from its port.
proc chain_elements {k} {
    global block
    set elements {}
    set source [scan_source [[$block findBTerm "scan_out\[$k\]"] getNet]]
    while {[lindex $source 0] ne "u_part3"} {
        set inst [$block findInst [lindex $source 0]]
        set elements [linsert $elements 0 $inst]
        set source [scan_source [[$inst findITerm [scan_input_pin [[$inst getMaster] getName]]] getNet]]
    }
    return $elements
}

proc own_flops {elements} {
    llength [lsearch -all [lmap inst $elements { string match SDF* [[$inst getMaster] getName] }] 1]
}

set pclk_flops {}
foreach cell [all_registers -clock pclk -cells] { dict set pclk_flops [sta::sta_to_db_inst $cell] 1 }
proc domain {inst} {
    expr {[dict exists $::pclk_flops $inst] ? "pclk" : "clk"}
}

set before {}
set members {}
for {set k 0} {$k < $chains} {incr k} {
    set elements [chain_elements $k]
    lappend members $elements
    lappend before [own_flops $elements]
}

set new_flops {clk {} pclk {}}
foreach inst [dict keys $new] {
    if {[string match SDF* [[$inst getMaster] getName]]} { dict lappend new_flops [domain $inst] $inst }
}
set added [expr {[llength [dict get $new_flops clk]] + [llength [dict get $new_flops pclk]]}]

# Shares: the new flops bring every chain's segment to the same length within one flop.
set total [expr {[tcl::mathop::+ {*}$before] + $added}]
set quota {}
for {set k 0} {$k < $chains} {incr k} {
    set length [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
    if {$length < [lindex $before $k]} { error "place: chain $k already holds [lindex $before $k] flops, over the share of $length" }
    lappend quota [expr {$length - [lindex $before $k]}]
}

proc by_x {insts} {
    lmap entry [lsort -integer -decreasing -index 0 [lmap inst $insts { list [lindex [center [$inst getBBox]] 0] $inst }]] {
        lindex $entry 1
    }
}

proc distance {a b} {
    lassign [center [$a getBBox]] ax ay
    lassign [center [$b getBBox]] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The input net of an element's scan pin, and the element's output net for the next one
proc scan_in_term {inst} {
    $inst findITerm [scan_input_pin [[$inst getMaster] getName]]
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

proc scan_output {inst} {
    output_net $inst [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
}

# A new element goes in ahead of a chain element: it takes that element's scan input
# net, with whatever buffers lead to it, and feeds the element in its turn.
proc insert_ahead {element inst} {
    set term [scan_in_term $element]
    set net [$term getNet]
    $term disconnect
    [scan_in_term $inst] connect $net
    $term connect [scan_output $inst]
}

proc lockup_latch {name clock_of at} {
    set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm CLK] connect [[$clock_of findITerm CLK] getNet]
    lassign [center [$at getBBox]] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
}

# A flop joins its chain ahead of the nearest flop of the chain on its own clock, so that
# no junction between clocks appears where no lockup latch stands.
proc nearest_of {elements inst clock} {
    set best ""
    foreach element $elements {
        if {![string match SDF* [[$element getMaster] getName]] || [domain $element] ne $clock} continue
        set d [distance $element $inst]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $element] }
    }
    lindex $best 1
}

# The APB flops of chain 0 stand between its two lockup latches, so the new pclk flops
# go there first, up to the chain's share. The rest make up runs of their own in other
# chains, between a lockup latch on clk and one on pclk, as in chain 0, at the link
# between two clk flops nearest to the run.
set pclk_left [by_x [dict get $new_flops pclk]]
set runs {}
set take [expr {min([lindex $quota 0], [llength $pclk_left])}]
foreach inst [lrange $pclk_left 0 [expr {$take - 1}]] {
    insert_ahead [nearest_of [lindex $members 0] $inst pclk] $inst
}
set pclk_left [lrange $pclk_left $take end]
lset quota 0 [expr {[lindex $quota 0] - $take}]

set order [lsort -integer -decreasing -index 1 [lmap k [lrange [lsearch -all $quota *] 1 end] { list $k [lindex $quota $k] }]]
set latches {}
foreach entry $order {
    if {![llength $pclk_left]} break
    set k [lindex $entry 0]
    set take [expr {min([lindex $quota $k], [llength $pclk_left])}]
    set run [lrange $pclk_left 0 [expr {$take - 1}]]
    set pclk_left [lrange $pclk_left $take end]
    lset quota $k [expr {[lindex $quota $k] - $take}]

    # the link: a clk flop of the chain, not a synchronizer stage, nearest to the run's
    # first flop, and the next element, which must be a clk flop too
    set elements [lindex $members $k]
    set best ""
    for {set i 0} {$i < [llength $elements] - 1} {incr i} {
        set ahead [lindex $elements $i]
        set next [lindex $elements [expr {$i + 1}]]
        if {![string match SDF* [[$ahead getMaster] getName]] || ![string match SDF* [[$next getMaster] getName]]} continue
        if {[string match *meta* [$ahead getName]]} continue
        set d [distance $ahead [lindex $run 0]]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $ahead $next] }
    }
    if {$best eq ""} { error "place: chain $k has no link between two clk flops" }
    lassign $best d ahead next

    # the run in nearest-neighbour order from the link
    set ordered {}
    set at $ahead
    while {[llength $run]} {
        set pick [lindex [lsort -integer -index 0 [lmap inst $run { list [distance $at $inst] $inst }]] 0 1]
        lappend ordered $pick
        set run [lsearch -all -inline -not -exact $run $pick]
        set at $pick
    }

    set first [lockup_latch scan_lockup_$k $ahead $ahead]
    set last [lockup_latch scan_lockup_${k}_pclk [lindex $ordered end] [lindex $ordered end]]
    lappend latches $first $last
    insert_ahead $next $first
    foreach inst $ordered { insert_ahead $next $inst }
    insert_ahead $next $last
}
if {[llength $pclk_left]} { error "place: [llength $pclk_left] new pclk flops find no chain" }

# New clk flops, east to west, each to the chain with the largest share left
foreach inst [by_x [dict get $new_flops clk]] {
    set k 0
    for {set j 1} {$j < $chains} {incr j} {
        if {[lindex $quota $j] > [lindex $quota $k]} { set k $j }
    }
    if {[lindex $quota $k] <= 0} { error "place: no chain has room for [$inst getName]" }
    insert_ahead [nearest_of [lindex $members $k] $inst clk] $inst
    lset quota $k [expr {[lindex $quota $k] - 1}]
}

set after {}
for {set k 0} {$k < $chains} {incr k} { lappend after [own_flops [chain_elements $k]] }
puts "place: $added new scan flops, [llength $latches] new lockup latches; segments of\
    [tcl::mathfunc::min {*}$before] to [tcl::mathfunc::max {*}$before] flops before, [tcl::mathfunc::min {*}$after] to [tcl::mathfunc::max {*}$after] after"

# Clock leaves
# The netlist step hangs each new flop on some net of its clock, which left one leaf
# of the start's tree with 164 flops. Each new flop and latch takes instead the nearest
# leaf of its own tree that has room, and the flops that find none within 40 um get leaf
# buffers of their own, on the branch of the nearest leaf. A leaf has room up to the
# largest load that the start's tree gives a leaf buffer of its size, and never more than
# 32 sinks. Filled to 32, a BUFx4 leaf that clocked 5 flops, one a layer-stream port
# register, put that register 41 ps behind the port registers' mean.
set leaf_limit 32
set leaf_reach [expr {40 * [$block getDbUnitsPerMicron]}]

proc clock_driver {net} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    return [$driver getInst]
}

proc is_clock_buffer {inst} {
    expr {$inst ne "" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]}
}

# The net at the top of a clock net's buffers: a clock port's net or a gate's output
proc clock_root {net} {
    set inst [clock_driver $net]
    while {[is_clock_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
        set inst [clock_driver $net]
    }
    return $net
}

proc clock_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_clock_buffer [$iterm getInst]]} { incr count }
    }
    return $count
}

# The partitions, memories and clock gates take their clock early, ahead of their own
# trees, so a net that reaches one of them is no leaf for flops. One such net, of a
# clock gate in the formatter, took 31 new flops 200 ps ahead of their neighbours.
proc feeds_early {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} { return 1 }
    }
    return 0
}

set sinks [concat [dict get $new_flops clk] [dict get $new_flops pclk] $latches]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {![is_clock_buffer $driver]} continue
    if {![clock_sinks $net] || [feeds_early $net]} continue
    dict lappend leaves [clock_root $net] $net
}

# The new sinks come off their nets first, so that each leaf counts the start's sinks.
set sink_roots {}
foreach inst $sinks {
    set term [$inst findITerm CLK]
    dict set sink_roots $inst [clock_root [$term getNet]]
    $term disconnect
}

set load {}
set master_limit {}
foreach root [dict keys $leaves] {
    foreach net [dict get $leaves $root] {
        set sinks_now [clock_sinks $net]
        dict set load $net $sinks_now
        set master [[clock_driver $net] getMaster]
        if {![dict exists $master_limit $master] || [dict get $master_limit $master] < $sinks_now} {
            dict set master_limit $master $sinks_now
        }
    }
}
proc room {net} {
    set limit [dict get $::master_limit [[clock_driver $net] getMaster]]
    return [expr {[dict get $::load $net] < min($limit, $::leaf_limit)}]
}
set homeless {}
foreach inst $sinks {
    set root [dict get $sink_roots $inst]
    set best ""
    foreach net [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
        set d [distance [clock_driver $net] $inst]
        if {![room $net] || $d > $leaf_reach} continue
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
    }
    if {$best eq ""} { dict lappend homeless $root $inst ; continue }
    set net [lindex $best 1]
    [$inst findITerm CLK] connect $net
    dict incr load $net
}

# New leaves: the easternmost flop left and its nearest neighbours within twice the
# reach, up to the limit, on the branch and of the kind of the nearest leaf of the tree
set new_leaves {}
dict for {root insts} $homeless {
    if {![dict exists $leaves $root]} { error "place: no leaf of the tree of [$root getName] for [[lindex $insts 0] getName]" }
    set left [by_x $insts]
    while {[llength $left]} {
        set seed [lindex $left 0]
        set near [lsort -integer -index 0 [lmap inst $left { list [distance $seed $inst] $inst }]]
        set group {}
        foreach entry $near {
            if {[llength $group] >= $leaf_limit || [lindex $entry 0] > 2 * $leaf_reach} break
            lappend group [lindex $entry 1]
        }
        set left [lmap inst $left { if {$inst in $group} continue ; set inst }]
        set xs [lmap inst $group { lindex [center [$inst getBBox]] 0 }]
        set ys [lmap inst $group { lindex [center [$inst getBBox]] 1 }]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set nearest ""
        foreach net [dict get $leaves $root] {
            lassign [center [[clock_driver $net] getBBox]] lx ly
            set d [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$nearest eq "" || $d < [lindex $nearest 0]} { set nearest [list $d $net] }
        }
        set model [clock_driver [lindex $nearest 1]]
        set name clkbuf_eco_[llength $new_leaves]_[$root getName]
        set buffer [odb::dbInst_create $block [$model getMaster] $name]
        [$buffer findITerm A] connect [[$model findITerm A] getNet]
        set net [odb::dbNet_create $block clknet_eco_[llength $new_leaves]_[$root getName]]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach inst $group { [$inst findITerm CLK] connect $net }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_leaves $buffer
    }
}
set worst 0
foreach inst $sinks {
    set d [distance [clock_driver [[$inst findITerm CLK] getNet]] $inst]
    if {$d > $worst} { set worst $d }
}
puts "place: [llength $sinks] new clock sinks on leaves of at most $leaf_limit sinks, [llength $new_leaves] new leaf buffers,\
    farthest sink [format %.1f [expr {$worst / double([$block getDbUnitsPerMicron])}]] um from its leaf buffer"

# The latches and leaf buffers find legal sites like the other new cells.
set movable {}
foreach inst [concat $latches $new_leaves] { dict set movable $inst 1 }
legalize $movable
check_placement

# Fill of every flavour, then the supplies
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect

# Where the new cells went, by the unit of their name or of the most of their neighbours
set units {}
foreach inst [concat [dict keys $new] $latches $new_leaves] {
    set unit [lindex [split [$inst getName] .] 0]
    if {![string match u_* $unit]} { set unit other }
    dict incr units $unit
}
set out [open $dir/placed.tcl w]
puts $out "# written by flow/scale/place.tcl"
puts $out [list set eco_lockups [lmap inst $latches { $inst getName }]]
puts $out [list set eco_leaves [lmap inst $new_leaves { $inst getName }]]
puts $out [list set chain_lengths_before $before]
puts $out [list set chain_lengths_after $after]
close $out
dict for {unit count} $units { puts "place: $count new cells in $unit" }
puts "place: chain segments before: $before"
puts "place: chain segments after:  $after"

save_stage $dir ulcomb_top
