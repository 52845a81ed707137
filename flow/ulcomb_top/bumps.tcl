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

# M9 strap centres and widths of each rail
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box xMax] - [$box xMin]) / $dbu}]]
        }
    }
    set straps($net) [lsort -real -index 0 -unique $straps($net)]
    if {![llength $straps($net)]} { error "bumps: no M9 straps on $net" }
}

# Pads
# Rows of 16 um pads stand 50 um apart, as many as the die holds, centred on its height.
# Along a row a pad site comes every 25 um and the rails alternate, with the order flipped
# from row to row, so each rail has a pad every 50 um along a row and its nearest pad in
# the next row 56 um away. A pad sits centred on the strap of its own rail nearest its
# site, and points 4 um apart on each strap of its rail that lies wholly under it are
# its feed points. With three rows the top row stood 32 um below the memories' north
# edge, and the strip there dropped 3.5%.
set pad 16.0
set row_pitch 50.0
set site_pitch [expr {$row_pitch / 2}]
set point_step 4.0
set row_count [expr {int(($die_height - $pad) / $row_pitch) + 1}]
set first_row [expr {($die_height - ($row_count - 1) * $row_pitch) / 2}]
set site_count [expr {int(($die_width - $pad) / $site_pitch) + 1}]
set first_site [expr {($die_width - ($site_count - 1) * $site_pitch) / 2}]
set points(VDD) {}
set points(VSS) {}
set count(VDD) 0
set count(VSS) 0
for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {$first_row + $row * $row_pitch}]
    for {set site 0} {$site < $site_count} {incr site} {
        set net [expr {($site + $row) % 2 ? "VSS" : "VDD"}]
        set site_x [expr {$first_site + $site * $site_pitch}]
        set x [lindex [lsort -real -index 0 [lmap strap $straps($net) { list [expr {abs([lindex $strap 0] - $site_x)}] [lindex $strap 0] }]] 0 1]
        if {$x - $pad / 2 < 0 || $x + $pad / 2 > $die_width} continue
        incr count($net)
        foreach strap $straps($net) {
            lassign $strap strap_x strap_width
            if {abs($strap_x - $x) + $strap_width / 2 > $pad / 2} continue
            for {set offset [expr {-$pad / 2 + $point_step / 2}]} {$offset < $pad / 2} {set offset [expr {$offset + $point_step}]} {
                lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
            }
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
