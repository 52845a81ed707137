# Scan insertion by database edits: swap flops for their scan twins, then stitch by location

# DFFHQNx2_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L; the twin keeps drive and threshold flavour.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
        return SDFHx${size}_ASAP7_75t_$flavour
    }
    return ""
}

proc scan_enable_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    return [$bterm getNet]
}

# Replace every plain flop by its twin, with SE on the scan enable and SI left open.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_enable_net $enable_port]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match DFF* $master] && ![string match SDF* $master]} continue
        set twin [scan_twin $master]
        if {$twin eq ""} {
            if {![string match SDF* $master]} { lappend plain "[$inst getName] ($master)" }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { dict set nets $pin $net }
        }
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets { [$new findITerm $pin] connect $net }
        [$new findITerm SE] connect $enable
        incr swapped
    }
    if {[llength $plain]} {
        error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop whose clock comes from a clock gate
proc is_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Chain k takes the k-th run of scan flops from west to east, down its western half and
# up its eastern half, so it starts and ends near its pins on the north edge. The two
# flops at the chain's ports are taken from ungated ones, because a gated branch arrives
# later and would squeeze the port windows, like any port register. A chain may not end
# on a flop whose name matches one of avoid_end (a synchronizer's first stage).
proc stitch_scan_chains {chains in_port out_port {avoid_end {}}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lassign [inst_center $inst] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    if {$total < $chains} { error "scan: $total flops for $chains chains" }

    set runs {}
    for {set k 0} {$k < $chains} {incr k} {
        set first [expr {$k * $total / $chains}]
        set last [expr {($k + 1) * $total / $chains - 1}]
        lappend runs [lrange $flops $first $last]
    }

    # A run of gated flops alone (beside the banks of a narrow partition) takes the
    # nearest ungated flops of its neighbours, so that both ends of its chain are ungated.
    for {set k 0} {$k < $chains} {incr k} {
        set run [lindex $runs $k]
        set low [lindex $run 0 1]
        set high [lindex $run end 1]
        while {[llength [lsearch -all [lmap item $run { is_gated [lindex $item 0] }] 0]] < 2} {
            set best ""
            foreach other [list [expr {$k - 1}] [expr {$k + 1}]] {
                if {$other < 0 || $other >= $chains} continue
                set items [lindex $runs $other]
                set free [lsearch -all [lmap item $items { is_gated [lindex $item 0] }] 0]
                if {[llength $free] <= 2} continue
                foreach index $free {
                    set x [lindex $items $index 1]
                    set distance [expr {$x < $low ? $low - $x : $x - $high}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other $index] }
                }
            }
            if {$best eq ""} { error "scan: chain $k has fewer than two ungated flops, and so have its neighbours" }
            lassign $best distance other index
            set items [lindex $runs $other]
            lappend run [lindex $items $index]
            lset runs $other [lreplace $items $index $index]
        }
        lset runs $k [lsort -integer -index 1 $run]
    }

    set lengths {}
    for {set k 0} {$k < $chains} {incr k} {
        set run [lindex $runs $k]
        set half [expr {[llength $run] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $run 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $run $half end]]
        set order [lmap item [concat $down $up] { lindex $item 0 }]

        # ungated flops at both ends
        set head [lsearch -exact [lmap inst $order { is_gated $inst }] 0]
        if {$head > 0} { set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]] }
        set tail [lsearch -exact [lreverse [lmap inst $order { is_gated $inst }]] 0]
        if {$tail > 0} {
            set at [expr {[llength $order] - 1 - $tail}]
            set order [linsert [lreplace $order $at $at] end [lindex $order $at]]
        }

        # keep synchronizer first stages off the chain end
        set end [lindex $order end]
        foreach pattern $avoid_end {
            if {[string match $pattern [$end getName]]} {
                set order [linsert [lrange $order 0 end-1] end-1 $end]
                break
            }
        }

        # scan_in[k] to the first SI
        set in_name [format "%s\[%d\]" $in_port $k]
        set in_term [$block findBTerm $in_name]
        if {$in_term eq "NULL"} { error "scan: no port $in_name" }
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $in_name]
            $in_term connect $net
        }
        [[lindex $order 0] findITerm SI] connect $net

        # QN to the next SI
        for {set i 1} {$i < [llength $order]} {incr i} {
            set from [[lindex $order [expr {$i - 1}]] findITerm QN]
            set net [$from getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${k}_$i"]
                $from connect $net
            }
            [[lindex $order $i] findITerm SI] connect $net
        }

        # last QN to scan_out[k], in place of the tie that held it low
        set out_name [format "%s\[%d\]" $out_port $k]
        set out_term [$block findBTerm $out_name]
        if {$out_term eq "NULL"} { error "scan: no port $out_name" }
        set old [$out_term getNet]
        set from [[lindex $order end] findITerm QN]
        set net [$from getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${k}_end"]
            $from connect $net
        }
        $out_term connect $net
        if {$old ne "NULL"} { drop_tie_net $old }
        lappend lengths [llength $order]
    }
    puts "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    return $lengths
}

# A net left with only a tie cell driving it goes, and the tie with it when it drives nothing else.
proc drop_tie_net {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} return
    foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
            foreach iterm [$tie getITerms] { if {[$iterm getNet] eq $net} { $iterm disconnect } }
            set used 0
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
