# Bump plan of the top and its feed points on the M9 straps, as lines for the sign-off
# configuration's [power] table

source flow/common/setup.tcl
read_platform_lefs
read_def [flow_env BUMP_DEF]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# M9 strap centres of each rail
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set straps($net) [lsort -real -unique $straps($net)]
    if {![llength $straps($net)]} { error "bumps: no M9 straps on $net" }
}

# Pads
# Rows of 16 um pads stand 50 um apart about mid-height. Along a row the rails alternate,
# one pad on each pair of straps, and the order flips from row to row, so each rail has a
# pad every 50 um in both directions. A pad sits centred on a strap of its own rail, and
# the strap points under it, 4 um apart, are its feed points.
set pad 16.0
set row_pitch 50.0
set point_step 4.0
set rows [list [expr {$die_height / 2 - $row_pitch}] [expr {$die_height / 2}] [expr {$die_height / 2 + $row_pitch}]]
set pairs [llength $straps(VDD)]
set points(VDD) {}
set points(VSS) {}
set count(VDD) 0
set count(VSS) 0
foreach y $rows row {0 1 2} {
    if {$y - $pad / 2 < 0 || $y + $pad / 2 > $die_height} continue
    for {set k 0} {$k < $pairs} {incr k} {
        set net [expr {($k + $row) % 2 ? "VSS" : "VDD"}]
        set x [lindex $straps($net) $k]
        if {$x eq "" || $x - $pad / 2 < 0 || $x + $pad / 2 > $die_width} continue
        incr count($net)
        for {set offset [expr {-$pad / 2 + $point_step / 2}]} {$offset < $pad / 2} {set offset [expr {$offset + $point_step}]} {
            lappend points($net) [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
    }
}

set out [open [flow_env BUMP_OUT] w]
puts $out "# [expr {$count(VDD) + $count(VSS)}] pads: $count(VDD) VDD and $count(VSS) VSS"
foreach net {VDD VSS} {
    puts $out "sources.$net = \["
    foreach group [lmap {a b c d} $points($net) { list $a $b $c $d }] {
        puts $out "    [join [lsearch -all -inline -not -exact $group {}] {, }],"
    }
    puts $out "\]"
}
close $out
puts "bumps: $count(VDD) VDD and $count(VSS) VSS pads, [llength $points(VDD)] and [llength $points(VSS)] feed points"
