# Top clock tree: built register trees for clk and pclk, a placed H-tree to the four partition
# clock pins set a fixed time ahead of the registers, then setup and hold repair at the slow
# and fast corners

source flow/common/setup.tcl
source flow/ulcomb_top/clock_report.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_db [flow_env PLACED_ODB]
read_sdc [flow_env TOP_SDC]
set_platform_rc
dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set dir [flow_env STAGE_DIR]
file mkdir $dir/reports

# Partition clock pins, west to east
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulcomb_part"} { lappend partitions [list [lindex [[$inst findITerm clk] getAvgXY] 1] $inst] }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] != 4} { error "clock: expected 4 partitions, found [llength $partitions]" }
set pin_x [lmap inst $partitions { lindex [[$inst findITerm clk] getAvgXY] 1 }]
set pin_y [lindex [[[lindex $partitions 0] findITerm clk] getAvgXY] 2]

# Row of the H-tree
# The trunk runs along the first strip rows above the partitions, so every branch is a
# straight east-west wire and each leaf buffer sits right above its pin.
set trunk_y {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $pin_y + round(0.5 * $dbu) && ($trunk_y eq "" || $y < $trunk_y)} {
        set trunk_y $y
        set trunk_orient [$row getOrient]
    }
}
set site [expr {round(0.054 * $dbu)}]
set core_x [[$block getCoreArea] xMin]

# A buffer of the H-tree, centred on x and fixed once legal
proc trunk_buffer {name master_name x input output} {
    global block db site core_x trunk_y trunk_orient
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set left [expr {$core_x + round(($x - [$master getWidth] / 2.0 - $core_x) / $site) * $site}]
    $inst setOrient $trunk_orient
    $inst setLocation $left $trunk_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# Memory clock gates
# Each memory's clock gate moves beside the memory's clock pin, in the pin channel, and
# takes a stronger drive. Left where its enable logic drew it, one stood 145 um away and
# drove the pin with a 97 ps slew.
set gate_cell ICGx3_ASAP7_75t_R
set gap [expr {round(2.2 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} { error "clock: [$inst getName] is not clocked by a clock gate" }
    $gate swapMaster [$db findMaster $gate_cell]
    lassign [$pin getAvgXY] found x y
    set width [[$gate getMaster] getWidth]
    set x [expr {[$inst getOrient] eq "MY" ? $x + $gap : $x - $gap - $width}]
    $gate setLocation $x [expr {$y - [[$gate getMaster] getHeight]}]
    $gate setPlacementStatus PLACED
}

# Register trees
# The partitions leave the clock net while the tree is built, so they get no macro tree and
# the top's registers are not levelled to their insertion delay. The H-tree below feeds
# them. No tree may wait for a later one to spare hold buffers: the framer's gated branch
# waited 230 ps behind ten delay buffers and then missed setup into u_part0 by 250 ps. The
# tool layer gives the option for that, where it has one, through a hook.
set clock_options {}
if {[info exists ::env(TOP_HOOKS)]} { source $::env(TOP_HOOKS) }
if {[info commands clock_tree_options] ne ""} { set clock_options [clock_tree_options] }
set clock_net [[$block findBTerm clk] getNet]
foreach inst $partitions { [$inst findITerm clk] disconnect }

# Skew is bounded because every register on a port path must sit within 30 ps of the mean
# arrival, and the slew aim leaves room under the 60 ps limit at the typical corner.
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 45
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$clock_options
set register_root ""
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { set register_root [$iterm getInst] }
}

# H-tree
# A root at mid-width, a repeater halfway to each half, a buffer midway between each pair of
# pins, and a leaf above each pin. The pins stand symmetric about mid-width, so all four
# paths have the same cells and the same wire lengths, and no net spans more than the
# 217 um between two pins. One buffer for each half drove 434 um with a 242 ps slew.
set trunk_cell BUFx12f_ASAP7_75t_L
set leaf_cell BUFx6f_ASAP7_75t_L
set middle [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0}]
set half_x(west) [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set half_x(east) [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]

set trunk_nets [list [odb::dbNet_create $block clk_part_trunk]]
set tree [list [trunk_buffer clk_part_root $trunk_cell $middle $clock_net [lindex $trunk_nets 0]]]
foreach half {west east} {
    set repeat_net [odb::dbNet_create $block clk_part_${half}_repeat]
    set half_net($half) [odb::dbNet_create $block clk_part_$half]
    lappend trunk_nets $repeat_net $half_net($half)
    lappend tree [trunk_buffer clk_part_${half}_repeat_buf $trunk_cell [expr {($middle + $half_x($half)) / 2.0}] \
        [lindex $trunk_nets 0] $repeat_net]
    lappend tree [trunk_buffer clk_part_${half}_buf $trunk_cell $half_x($half) $repeat_net $half_net($half)]
}
foreach inst $partitions x $pin_x half {west west east east} {
    set leaf_net [odb::dbNet_create $block clk_[$inst getName]]
    [$inst findITerm clk] connect $leaf_net
    lappend tree [trunk_buffer clk_[$inst getName]_buf $leaf_cell $x $half_net($half) $leaf_net]
}
foreach net $trunk_nets { $net setSigType CLOCK }
detailed_placement
foreach inst $tree { $inst setPlacementStatus FIRM }
puts "clock: H-tree of [llength $tree] buffers, leaves at [join [lmap x $pin_x { format %.3f [expr {$x / double($dbu)}] }] {, }] um"

# The trunk nets are long, so they get twice the width and spacing.
create_ndr -name clock_trunk -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# Offset between the levels
# A partition's own insertion is about 220 ps at SS. Its input hold needs the top's
# registers at least 30 ps after its clock pin, and the write ports, fed from mid-width,
# need them no more than about 250 ps after it on extracted wires. The loop below sees
# estimated wires, on which the register trees come out about 90 ps longer against the
# H-tree than extraction finds them, so it aims at 250 ps for about 160 ps once routed
# (aimed at 165 ps, the routed offset was 64 ps). Delay buffers beside the clock pin go
# ahead of whichever tree is early.
set offset_target 250.0
set delay_cell BUFx4_ASAP7_75t_L
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set feed_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set feed_y [expr {[$pin_box yMin] / double($dbu) - 3.0}]
set delays 0
while {1} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set part_mean [lindex [arrival_spread [lmap inst $partitions { get_pins [$inst getName]/clk }]] 0]
    set register_mean [lindex [arrival_spread [register_clock_pins clk]] 0]
    set offset [expr {$register_mean - $part_mean}]
    puts [format "clock: partition pins %.1f ps, registers %.1f ps, offset %.1f ps" $part_mean $register_mean $offset]
    if {abs($offset - $offset_target) < 13.0 || $delays >= 12} break
    set early [expr {$offset > $offset_target ? [lindex $tree 0] : $register_root}]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list [$early getName]/A] \
        -location [list $feed_x $feed_y] -buffer_name clk_offset -net_name clk_offset]
    incr delays
}
# APB tree level with the core's
# In shift mode one tester clock drives clk and pclk, and every path between the two trees
# is timed. The pclk tree is built about 300 ps shorter, so it waits behind delay buffers
# beside its pin until its registers are level with the core's: left early, the
# configuration and status crossings missed hold by 115 ps in shift mode. The delay
# buffers keep their time once routed while the core's tree loses about 40 ps of it, so
# the aim is 50 ps ahead of the core's registers: levelled on estimated wires, pclk came
# 42 ps late once routed and the status crossing missed hold by 17 ps, and aimed 35 ps
# ahead it came 17 ps late and missed by 1 ps at FF.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_root ""
foreach iterm [$pclk_net getITerms] {
    if {[$iterm isInputSignal]} { set pclk_root [$iterm getInst] }
}
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set feed_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set feed_y [expr {[$pin_box yMin] / double($dbu) - 3.0}]
set delays 0
while {1} {
    estimate_parasitics -placement
    set apb_mean [lindex [arrival_spread [register_clock_pins pclk]] 0]
    set core_mean [lindex [arrival_spread [register_clock_pins clk]] 0]
    puts [format "clock: pclk registers %.1f ps, clk registers %.1f ps" $apb_mean $core_mean]
    if {$core_mean - $apb_mean < 50.0 + 13.0 || $delays >= 20} break
    insert_buffer -buffer_cell $delay_cell -load_pins [list [$pclk_root getName]/A] \
        -location [list $feed_x $feed_y] -buffer_name pclk_level -net_name pclk_level
    incr delays
}

detailed_placement
set_dont_touch [lmap inst $tree { $inst getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc [flow_env TOP_SDC]
source flow/ulcomb_top/crossing_hold.tcl
set_propagated_clock [all_clocks]
free_scan_enable scan_en clk
estimate_parasitics -placement
report_clock_balance $dir/reports/tree.balance.rpt
report_stage_timing $dir/reports tree

# setup, then hold at both corners
# Setup repair may rebuild logic and swap pins: the parser's state update is 15 gates deep,
# and with its logic kept as synthesized it missed by 15 ps once routed.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# functional mode for the reports
set_case_analysis 0 [get_ports scan_en]
report_stage_timing $dir/reports clock
report_clock_balance $dir/reports/clock.balance.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/reports/clock.electrical.rpt
report_design_area

global_connect
save_stage $dir ulcomb_top
