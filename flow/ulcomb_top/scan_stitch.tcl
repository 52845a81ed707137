# Scan chains, stitched by location after the first global placement
# Chain k runs from scan_in[k] through its share of the top's flops into
# u_part0.scan_in[k]; the partitions are already chained in row order. The
# APB flops all go at the head of chain 0, followed by one lockup latch on
# pclk, so the pclk to clk junction holds for half a cycle in shift.

source flow/common/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set dbu [[$db getTech] getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulcomb_part"} { lappend partitions $inst }
}
set first_part [lindex [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] 0]

# Flops by clock domain
set apb_flops {}
foreach cell [all_registers -clock pclk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend apb_flops $inst }
}
set core_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $apb_flops} { lappend core_flops $inst }
}

# Path through the strip, east to west
# The scan inputs sit at the east end of the north edge, so every chain sweeps
# the strip westward and ends near u_part0.
set path [lmap entry [lsort -integer -decreasing -index 0 [lmap inst $core_flops { list [lindex [inst_center $inst] 0] $inst }]] {
    lindex $entry 1
}]

# Shares of the chains
# Each flop goes to the shortest chain so far, so chain 0 takes no core flops
# until the others have caught up with its APB flops.
set members [lrepeat $chains {}]
set lengths [lrepeat $chains 0]
lset members 0 [lsort -integer -index 0 [lmap inst $apb_flops { list [lindex [inst_center $inst] 0] $inst }]]
lset members 0 [lmap entry [lindex $members 0] { lindex $entry 1 }]
lset lengths 0 [llength $apb_flops]
set core_members [lrepeat $chains {}]
foreach inst $path {
    set shortest 0
    for {set k 1} {$k < $chains} {incr k} {
        if {[lindex $lengths $k] < [lindex $lengths $shortest]} { set shortest $k }
    }
    lset core_members $shortest end+1 $inst
    lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
}

# Keep a synchronizer's first stage off the end of a segment
# The APB segment counts too: its last flop feeds the lockup latch, and the reset
# synchronizer's first stage stood there once.
proc keep_meta_off_end {segment} {
    if {[llength $segment] > 1 && [string match *meta* [[lindex $segment end] getName]]} {
        return [linsert [lrange $segment 0 end-1] end-1 [lindex $segment end]]
    }
    return $segment
}
lset members 0 [keep_meta_off_end [lindex $members 0]]
for {set k 0} {$k < $chains} {incr k} {
    lset core_members $k [keep_meta_off_end [lindex $core_members $k]]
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

# Stitching
set latch_count 0
for {set k 0} {$k < $chains} {incr k} {
    set head [[$block findBTerm "scan_in\[$k\]"] getNet]
    set tail [$first_part findITerm "scan_in\[$k\]"]
    if {[$tail getNet] ne $head} { error "scan stitch: scan_in\[$k\] does not reach [$first_part getName] directly" }

    set previous $head
    foreach inst [lindex $members $k] {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    # Whatever follows an APB flop is on clk, a core flop or the partition.
    if {[llength [lindex $members $k]]} {
        set last [lindex $members $k end]
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$k]
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        $latch setLocation {*}[inst_center $last]
        $latch setPlacementStatus PLACED
        set previous [output_net $latch Q]
        incr latch_count
    }
    foreach inst [lindex $core_members $k] {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    $tail disconnect
    $tail connect $previous
}

set total [expr {[llength $apb_flops] + [llength $core_flops]}]
puts "scan stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latch_count lockup latch"
