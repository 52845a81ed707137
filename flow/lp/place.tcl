# Respin placement at the slow corner: the released steps, with spare clusters over the core

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/ulcomb_part/config.tcl

load_stage [flow_env FLOORPLAN_ODB] SS
read_sdc [flow_env PART_SDC]
set_platform_rc
dont_use_cells
load_layout_hooks
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

free_scan_enable scan_en clk

# The top's router reached into the partition's edge band where the released abstract
# left room, to meet the pins, and those wires stay where they are under the respin. So
# the respin's own wires keep clear of them: each becomes a routing blockage here
# (top_edge_shapes, from release 1.2's top DEF), and the recovery stage takes the
# blockages out again before it writes the layout. Routed without them, the top with the
# respin had 42 shorts and spacing faults on M5 and M6 at the partitions' edges; with the
# band blocked wherever the released partition had no metal, the partition itself was
# left with 199 routing faults at its pins.
lassign $top_edge_outline outline_x outline_y
if {[um $outline_x] != [[$block getDieArea] dx] || [um $outline_y] != [[$block getDieArea] dy]} {
    error "place: the top's edge wires belong to a $outline_x x $outline_y um outline"
}
set blocked 0
foreach shape $top_edge_shapes {
    lassign $shape layer_name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "place: no layer $layer_name" }
    odb::dbObstruction_create $block $layer [um $x0] [um $y0] [um $x1] [um $y1]
    incr blocked
}
puts "place: $blocked routing blockages where the top's wires enter the outline"

# A pin on M6, the top routing layer, is reached along M6 or by a via from M5 below it.
# Along M6 a supply stripe's wide spacing or another blockage can close the way, so under
# every M6 signal pin on the east and west edges the M5 blockage gives up its inward
# reach, the 0.3 um that make lp-edge-reference adds beyond the top's wire that each
# piece stands for. The opening spans the pin and 0.15 um beside it: a via stack onto the
# pin runs up to 0.06 um past it, and a wide blockage keeps 0.072 um spacing. Within the
# reach of a piece's ends the blockage stays, since the abstract merges shapes closer
# than that and would cover the end of the top's wire.
set die [$block getDieArea]
set reach [um 0.3]
set beside [um 0.15]
set landings {east {} west {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            set span [list [expr {[$box yMin] - $beside}] [expr {[$box yMax] + $beside}]]
            if {[$box xMax] == [$die xMax]} { dict lappend landings east $span }
            if {[$box xMin] == [$die xMin]} { dict lappend landings west $span }
        }
    }
}
set opened 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] ne "M5" || [$box dx] <= $reach} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x1 == [$die xMax]} {
        set side east
        set strip [list $x0 [expr {$x0 + $reach}]]
        set rest [list [expr {$x0 + $reach}] $x1]
    } elseif {$x0 == [$die xMin]} {
        set side west
        set strip [list [expr {$x1 - $reach}] $x1]
        set rest [list $x0 [expr {$x1 - $reach}]]
    } else {
        continue
    }
    set cuts {}
    foreach span [lsort -integer -index 0 [dict get $landings $side]] {
        lassign $span low high
        if {$high <= $y0 || $low >= $y1} continue
        set low [expr {max($low, $y0 + $reach)}]
        set high [expr {min($high, $y1 - $reach)}]
        if {$high <= $low} continue
        if {[llength $cuts] && $low <= [lindex $cuts end 1]} {
            lset cuts end 1 [expr {max($high, [lindex $cuts end 1])}]
        } else {
            lappend cuts [list $low $high]
        }
    }
    if {![llength $cuts]} continue
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [lindex $rest 0] $y0 [lindex $rest 1] $y1
    set bottom $y0
    foreach cut $cuts {
        lassign $cut low high
        if {$low > $bottom} { odb::dbObstruction_create $block $layer [lindex $strip 0] $bottom [lindex $strip 1] $low }
        set bottom $high
        incr opened
    }
    if {$bottom < $y1} { odb::dbObstruction_create $block $layer [lindex $strip 0] $bottom [lindex $strip 1] $y1 }
}
puts "place: $opened openings for vias onto M6 pins, [llength [$block getObstructions]] routing blockages"

# Each bank's tie cell serves its sixteen constant pins within 5 um, so repair leaves it.
set_dont_touch [get_nets -quiet bank*_tie_lo]

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# Spare gates inside the partial-sum fence, inputs tied low, kept from every repair
set region [$block findRegion psum_add]
set fence [lindex [$region getBoundaries] 0]
set group [$block findGroup psum_add]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] spare_tie]
set low [odb::dbNet_create $block spare_low]
foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $low } }
$group addInst $tie
set spares [list $tie]
foreach {master count} $spare_cells {
    for {set i 0} {$i < $count} {incr i} {
        set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_[llength $spares]]
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $group addInst $spare
        lappend spares $spare
    }
}
set columns [expr {int(ceil(sqrt([llength $spares] * 2)))}]
set i 0
foreach spare $spares {
    set x [expr {[$fence xMin] + ($i % $columns) * [$fence dx] / $columns}]
    set y [expr {[$fence yMin] + ($i / $columns) * [$fence dy] * $columns / ([llength $spares] + $columns)}]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    incr i
}
set_dont_touch [concat [lmap spare $spares { get_cells [$spare getName] }] [get_nets spare_low]]
puts "place: [llength $spares] spare cells beside the partial-sum add"

# Spare clusters for later metal-only fixes, placed so that every logic cell lies within
# reach of one: first at the middle of each bank channel and along the middle of the
# band, then at any cell that is still out of reach. Their flops are scan flops with D
# tied low, on clk and the scan enable, and join the chains below like every other flop.
set logic_centers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAP* [$master getName]]} continue
    lappend logic_centers [inst_center $inst]
}
proc nearest_site {sites x y} {
    set best 1e18
    foreach site $sites {
        lassign $site sx sy
        set distance [expr {hypot($x - $sx, $y - $sy)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

set seeds {}
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} { lappend bank_boxes [$inst getBBox] }
}
foreach box $bank_boxes {
    foreach other $bank_boxes {
        set gap [expr {[$other xMin] - [$box xMax]}]
        if {$gap > [um 4.0] && $gap < [um 30.0] && [$other yMin] == [$box yMin]} {
            lappend seeds [list [expr {([$box xMax] + [$other xMin]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
set band_low [[$block getDieArea] yMax]
set band_high 0
foreach box $bank_boxes {
    if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
        set band_high [expr {max($band_high, [$box yMin])}]
    }
}
foreach box $bank_boxes {
    if {[$box yMax] < [[$block getDieArea] yMax] / 2} { set band_low [expr {min($band_low, [$box yMax])}] }
}
set band_y [expr {($band_low + $band_high) / 2}]
set die_x [[$block getDieArea] dx]
set columns [expr {int(ceil($die_x / double([um $spare_band_pitch])))}]
for {set i 0} {$i < $columns} {incr i} {
    lappend seeds [list [expr {round(($i + 0.5) * $die_x / $columns)}] $band_y]
}
set reach [um $spare_reach_aim]
set sites $seeds
foreach center $logic_centers {
    lassign $center x y
    if {[nearest_site $sites $x $y] > $reach} { lappend sites [list $x $y] }
}
puts "place: [llength $sites] spare clusters, [llength $seeds] of them at channels and along the band"

set enable [scan_enable_net scan_en]
set clock_net [[$block findBTerm clk] getNet]
set cluster 0
set spare_flops {}
set spare_gates {}
set spare_nets {}
foreach site $sites {
    lassign $site x y
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] spare_cluster${cluster}_tie]
    set low [odb::dbNet_create $block spare_cluster${cluster}_low]
    foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $low } }
    lappend spare_nets $low
    set members [list $tie]
    set index 0
    foreach {master count} $spare_cluster_cells {
        for {set i 0} {$i < $count} {incr i} {
            set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_cluster${cluster}_$index]
            incr index
            if {[string match SDF* $master]} {
                [$spare findITerm D] connect $low
                [$spare findITerm SE] connect $enable
                [$spare findITerm CLK] connect $clock_net
                lappend spare_flops $spare
            } else {
                foreach iterm [$spare getITerms] { if {[$iterm isInputSignal]} { $iterm connect $low } }
                lappend spare_gates $spare
            }
            lappend members $spare
        }
    }
    set offset 0
    foreach member $members {
        $member setLocation [expr {$x + $offset}] $y
        $member setPlacementStatus PLACED
        set offset [expr {$offset + [[$member getMaster] getWidth]}]
    }
    lappend spare_gates $tie
    incr cluster
}
# Flops stay free for the tree builder; the gates, ties and their nets are kept from repair.
set_dont_touch [concat [lmap spare $spare_gates { get_cells [$spare getName] }] \
    [lmap net $spare_nets { get_nets [$net getName] }]]
puts "place: [llength $spare_flops] spare flops and [llength $spare_gates] spare gates and ties"

# Port registers at the ends of the bundle. Each west and east pin's register is pulled
# beside its pin, in three staggered columns, and legalization finds it a site. An output register drives its pin through at most one
# inverter or buffer, which follows it.
proc flop_of {iterm} {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} { return $inst }
    return ""
}
set pulled 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match smp_* $name] && ![string match psum_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin_box [$bterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set west [expr {[$pin_box xMin] <= [[$block getDieArea] xMin]}]
    set movers {}
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            set flop [flop_of $iterm]
            if {$flop ne "" && [[$iterm getMTerm] getName] eq "D"} { lappend movers $flop }
        }
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set flop [flop_of $iterm]
            if {$flop ne ""} { lappend movers $flop ; continue }
            if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
                set input [[$driver findITerm A] getNet]
                foreach term [$input getITerms] {
                    if {[$term isOutputSignal] && [flop_of $term] ne ""} { lappend movers [flop_of $term] $driver }
                }
            }
        }
    }
    set column [expr {$pulled % 3}]
    foreach inst $movers {
        set width [[$inst getMaster] getWidth]
        set offset [expr {round((1.0 + 1.6 * $column) * $dbu)}]
        set x [expr {$west ? $offset : [[$block getDieArea] xMax] - $offset - $width}]
        $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    }
    if {[llength $movers]} { incr pulled }
}
puts "place: $pulled port registers pulled to their pins"

# scan chains by location
stitch_scan_chains $scan_chains scan_in scan_out {*meta*}

# Read registers next to their bank's data pins. Each word bit goes to the channel edge
# at the height of its rd_out pin, where legalization finds it a site.
set moved 0
set before 0.0
set after 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set name [string map {\\ ""} [$inst getName]]
    regexp $bank_index_regexp $name -> bank
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^rd_out\[(\d+)\]$} $pin -> bit]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pins_east ? [$box xMax] : [$box xMin]}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach load [$net getITerms] {
            set reg [$load getInst]
            set reg_name [string map {\\ ""} [$reg getName]]
            if {![regexp [format $read_register_pattern $bank] $reg_name]} continue
            lassign [inst_center $reg] x y
            set before [expr {$before + (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set width [[$reg getMaster] getWidth]
            set gap [expr {round(($bank_halo + 0.3) * $dbu)}]
            set new_x [expr {$pins_east ? $pin_x + $gap : $pin_x - $gap - $width}]
            set new_y [expr {$pin_y - [[$reg getMaster] getHeight] / 2}]
            $reg setLocation $new_x $new_y
            lassign [inst_center $reg] x y
            set after [expr {$after + (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            incr moved
        }
    }
}
if {$moved} {
    puts [format "place: %d read registers moved to their bank pins, mean distance %.1f um before, %.1f um after" \
        $moved [expr {$before / $moved}] [expr {$after / $moved}]]
}

# electrical repair, then legal sites
estimate_parasitics -placement
buffer_ports -inputs
# The outputs drive the top's nets across the channel into its strip, about 20 fF, so
# their buffers keep this size through every later repair. Left free, hold repair
# swapped them for delay cells, and u_part3's psum_out_valid reached the top with a
# 540 ps slew.
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L
set output_buffers {}
foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        lappend output_buffers [get_cells -of_objects $pin]
    }
}
set_dont_touch $output_buffers
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair at the slow corner
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
estimate_parasitics -placement

# functional mode for the reports
set_case_analysis 0 [get_ports scan_en]
report_stage_timing [flow_env STAGE_DIR] place
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_env STAGE_DIR]/place.electrical.rpt

# spares, ties and repair buffers onto the supplies
global_connect
save_stage [flow_env STAGE_DIR] $part_top

# congestion, by a trial route of a copy
set routable [check_routability -allow_congestion -report_file [flow_env STAGE_DIR]/congestion.rpt]
puts "place: routable $routable"

