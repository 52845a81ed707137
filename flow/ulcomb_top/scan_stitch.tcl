# Scan chains, stitched by location after the first global placement
# The netlist already runs chain k from scan_in[k] through u_part0 to u_part3 and
# out of u_part3 to scan_out[k]. The top's own segment goes in between u_part3 and
# scan_out[k], so only the scan_out ports change driver. Chain 0 also takes the
# APB flops, behind a lockup latch on clk, and then, behind a lockup latch on pclk,
# one last clk flop: scan_out[0] is timed on clk, and in func mode a pclk flop on
# that port would be a crossing with no scheme.

source flow/common/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulcomb_part"} { lappend partitions $inst }
}
set last_part [lindex [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] end]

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

# The clk flop that ends chain 0: the ungated one nearest to scan_out[0], not a
# synchronizer's first stage, since it drives the port in func mode.
set port_box [[$block findBTerm "scan_out\[0\]"] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set chain0_end ""
set best 0
foreach inst $core_flops {
    if {[is_gated $inst] || [string match *meta* [$inst getName]]} continue
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$chain0_end eq "" || $distance < $best} {
        set chain0_end $inst
        set best $distance
    }
}
if {$chain0_end eq ""} { error "scan stitch: no ungated clk flop to end chain 0" }
set core_flops [lsearch -all -inline -not -exact $core_flops $chain0_end]

# Shares of the chains
# Each chain's segment starts at u_part3's scan output at the east end and must end
# near its scan_out pin, also at the east end, because in func mode that last flop
# drives the port within half a cycle. So the flops are dealt out east to west to the
# shortest chain so far, and each chain runs west over every other one of its flops
# and back east over the rest. Chain 0 carries the APB flops, and ends at its own
# pin beside them at mid-width.
set by_x [lmap entry [lsort -integer -decreasing -index 0 [lmap inst $core_flops { list [lindex [inst_center $inst] 0] $inst }]] {
    lindex $entry 1
}]
set members [lrepeat $chains {}]
set lengths [lrepeat $chains 0]
lset lengths 0 [expr {[llength $apb_flops] + 1}]
lset members 0 [list [lindex $by_x 0]]
foreach inst [lrange $by_x 1 end] {
    set shortest 0
    for {set k 1} {$k < $chains} {incr k} {
        if {[lindex $lengths $k] < [lindex $lengths $shortest]} { set shortest $k }
    }
    lset members $shortest end+1 $inst
    lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
}

proc out_and_back {run} {
    set out {}
    set back {}
    foreach inst $run {
        if {[llength $out] <= [llength $back]} { lappend out $inst } else { lappend back $inst }
    }
    concat $out [lreverse $back]
}

# The flop that drives a port is a port register, so it must be on an ungated branch
# near the mean clock arrival, and not a synchronizer's first stage.
proc port_flop_last {segment} {
    for {set i [expr {[llength $segment] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $segment $i]
        if {![is_gated $inst] && ![string match *meta* [$inst getName]]} {
            return [concat [lreplace $segment $i $i] [list $inst]]
        }
    }
    error "scan stitch: no ungated flop to end a chain"
}

# A synchronizer's first stage may not end a segment either, since its output would
# then leave for another clock.
proc keep_meta_off_end {segment} {
    if {[llength $segment] > 1 && [string match *meta* [[lindex $segment end] getName]]} {
        return [linsert [lrange $segment 0 end-1] end-1 [lindex $segment end]]
    }
    return $segment
}

proc lockup_latch {name clock_of at} {
    set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm CLK] connect [[$clock_of findITerm CLK] getNet]
    $latch setLocation {*}[inst_center $at]
    $latch setPlacementStatus PLACED
    return $latch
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
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
    if {$k == 0} {
        set core [keep_meta_off_end [lindex $members 0]]
    } else {
        set core [port_flop_last [out_and_back [lindex $members $k]]]
    }

    # The port keeps its net, and u_part3's output moves to a net of its own.
    set out_term [$block findBTerm "scan_out\[$k\]"]
    set part_out [$last_part findITerm "scan_out\[$k\]"]
    set port_net [$out_term getNet]
    if {$port_net eq "NULL" || [$part_out getNet] ne $port_net} {
        error "scan stitch: [$last_part getName]/scan_out\[$k\] does not reach scan_out\[$k\] directly"
    }
    set previous [odb::dbNet_create $block "scan_part_out_$k"]
    $part_out disconnect
    $part_out connect $previous

    foreach inst $core {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    set length [llength $core]

    # APB flops behind a latch that holds the last clk flop's bit through the high
    # phase, then the port flop on clk behind a latch on pclk that does the same for
    # the last APB flop's bit.
    if {$k == 0 && [llength $apb_flops]} {
        set latch [lockup_latch scan_lockup_$k [lindex $core end] [lindex $core end]]
        [$latch findITerm D] connect $previous
        set previous [output_net $latch Q]
        incr latch_count
        set apb_order [lmap entry [lsort -integer -decreasing -index 0 [lmap inst $apb_flops { list [lindex [inst_center $inst] 0] $inst }]] {
            lindex $entry 1
        }]
        set apb_order [port_flop_last $apb_order]
        foreach inst $apb_order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        incr length [llength $apb_flops]
        set latch [lockup_latch scan_lockup_${k}_pclk [lindex $apb_order end] $chain0_end]
        [$latch findITerm D] connect $previous
        set previous [output_net $latch Q]
        incr latch_count
        [$chain0_end findITerm SI] connect $previous
        set previous [output_net $chain0_end QN]
        incr length
    }

    # The last output's loads join the port's net, which keeps the port's name.
    foreach iterm [$previous getITerms] {
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbNet_destroy $previous
    lappend lengths $length
}

puts "scan stitch: [expr {[llength $core_flops] + [llength $apb_flops]}] flops of the top in $chains segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latch_count lockup latches"
