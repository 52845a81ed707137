# Late change on the frozen routed partition: the saturating partial-sum add

source flow/common/setup.tcl
source flow/ulcomb_part/config.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_db [flow_env ECO_FROZEN_ODB]
set ::clock_tree_built 1
read_sdc [flow_env PART_SDC]
set_propagated_clock [all_clocks]
set_platform_rc
dont_use_cells
free_scan_enable scan_en clk
set_routing_layers -signal M2-M6 -clock M2-M6

set db [ord::get_db]
set block [ord::get_db_block]

# the fence of the changed module, from the group of its cells
set group NULL
foreach inst [$block getInsts] {
    if {[string match $psum_add_pattern [$inst getName]] && [$inst getGroup] ne "NULL"} { set group [$inst getGroup] ; break }
}
if {$group eq "NULL"} { error "eco: no cell of $psum_add_pattern stands in a fence" }
set fence [lindex [[$group getRegion] getBoundaries] 0]
source [flow_env ECO_CONE]

# Placement status of every frozen cell, put back after the new cells are legal
set frozen_status {}
foreach inst [$block getInsts] { dict set frozen_status [$inst getName] [$inst getPlacementStatus] }

# Fill comes out everywhere, so that repair buffers find sites, and goes back in at the
# end. The filler names follow their sites, so untouched rows get the same fill again.
remove_fillers
load_layout_hooks

global_route -start_incremental

# Every net whose pins change loses its wires and is routed again.
set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}

proc passes {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^INV} $name]} { return 1 }
    if {[regexp {^(BUF|HB)} $name]} { return 0 }
    return ""
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name in the frozen database" }
    return $inst
}

set module_prefix [string trimright $psum_add_pattern *]
proc eco_name {name} {
    set prefix $::module_prefix
    if {[string first $prefix $name] == 0} { set name [string range $name [string length $prefix] end] }
    return ${prefix}eco$name
}

set added_inverters 0
proc add_inverter {net} {
    set name [eco_name _inv[incr ::added_inverters]]
    set inverter [odb::dbInst_create $::block [$::db findMaster INVx1_ASAP7_75t_R] $name]
    set out [odb::dbNet_create $::block ${name}_y]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $out
    lappend ::new_cells $inverter
    touch $net
    touch $out
    return $out
}

# The frozen net that carries a register output at the wanted polarity, through the
# buffers and inverters that already follow it. Where none has it, an inverter is added.
proc frozen_signal {register pin parity} {
    set start [[find_inst $register] findITerm $pin]
    set queue [list [list [$start getNet] 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {$level == $parity} { return $net }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set invert [passes [$iterm getInst]]
            if {$invert eq ""} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal]} { lappend queue [list [$out getNet] [expr {$level ^ $invert}]] }
            }
        }
    }
    return [add_inverter [$start getNet]]
}

# border inputs of the new module onto frozen nets
set new_cells {}
set nets {}
dict for {name source} $eco_inputs {
    dict set nets $name [frozen_signal {*}$source]
}

# Spare cells: members of the fence whose inputs all sit on the spare tie cell. A new
# cell whose master a free spare has takes that spare, which stays where it is, so only
# its wires change.
set spare_low ""
foreach inst [$group getInsts] {
    if {[[$inst getMaster] getName] ne $spare_tie} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set spare_low [$iterm getNet] }
    }
}
if {$spare_low eq ""} { error "eco: no spare tie cell in the fence" }
set spares {}
foreach iterm [$spare_low getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [dict exists $spares $master $inst]} continue
    set free 1
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne $spare_low} { set free 0 }
    }
    if {$free} { dict set spares $master $inst 1 }
}
puts "eco: [llength [concat {*}[lmap {master list} $spares { dict keys $list }]]] spare cells free in the fence"

# new cells; their names keep the module's prefix
set used_spares {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[dict exists $spares $master] && [dict size [dict get $spares $master]]} {
        set inst [lindex [dict keys [dict get $spares $master]] 0]
        dict unset spares $master $inst
        $inst setDoNotTouch 0
        $spare_low setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $spare_low} { $iterm disconnect }
        }
        touch $spare_low
        lappend used_spares $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
        if {$inst eq "NULL"} { error "eco: cannot create $master for $name" }
        lappend new_cells $inst
    }
    foreach {pin net_name} $pins {
        if {![dict exists $nets $net_name]} {
            set net [odb::dbNet_create $block [eco_name $net_name]]
            if {$net eq "NULL"} { error "eco: cannot create net [eco_name $net_name]" }
            dict set nets $net_name $net
        }
        set net [dict get $nets $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}
$spare_low setDoNotTouch 1
puts "eco: [llength $eco_cells] cells in the new module, [llength $used_spares] of them on spare cells, [llength $new_cells] new cells"

# Border outputs onto the registers. Their old drivers lose these loads and go in the sweep.
set old_nets {}
dict for {name sinks} $eco_outputs {
    foreach sink $sinks {
        lassign $sink register pin parity
        set iterm [[find_inst $register] findITerm $pin]
        set old [$iterm getNet]
        lappend old_nets $old
        touch $old
        $iterm disconnect
        set net [dict get $nets $name]
        if {$parity} { set net [add_inverter $net] }
        $iterm connect $net
        touch $net
    }
}

# Sweep of the old module: a cell whose outputs drive nothing goes, and its inputs are
# looked at in turn. Registers, clock gates, macros and dont_touch cells stay.
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[catch {$net getName}]} continue
    set loads [expr {[llength [$net getBTerms]] + [llength [lmap i [$net getITerms] { if {[$i isOutputSignal]} continue ; set i }]]}]
    if {$loads} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} {
        if {$driver eq ""} { odb::dbNet_destroy $net }
        continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set other [$iterm getNet]
            if {[llength [$other getITerms]] + [llength [$other getBTerms]] > 1} { set busy 1 }
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {![$iterm isOutputSignal]} { lappend inputs $input ; touch $input }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    set outputs [lmap iterm [$driver getITerms] { if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue ; $iterm getNet }]
    odb::dbInst_destroy $driver
    foreach output $outputs { odb::dbNet_destroy $output }
    set queue [concat $queue $inputs]
}
puts "eco: [llength $removed] cells of the old module swept"

# new cells into the fence's group
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
    $group addInst $inst
}

# Only the new cells may move. Every frozen cell is LOCKED from here through the last
# legalization, repair included, and then gets its own status back.
set new_set {}
foreach inst $new_cells { dict set new_set $inst 1 }
foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst]} { $inst setPlacementStatus LOCKED }
}
global_placement -density $place_density
detailed_placement

# Repair of the new logic alone. Frozen cells, and nets that reach no new cell, are held
# with dont_touch, so repair sizes and buffers only what the change brought in.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1 ; lappend held $inst }
}
set open_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set open_nets [$iterm getNet] 1 }
    }
}
foreach net [$block getNets] {
    if {![dict exists $open_nets $net] && ![$net isDoNotTouch] && ![$net isSpecial]} { $net setDoNotTouch 1 ; lappend held $net }
}
set before_repair {}
foreach inst [$block getInsts] { dict set before_repair [$inst getName] [[$inst getMaster] getName] }
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin 10
foreach object $held { $object setDoNotTouch 0 }

# Repair buffers in the fence join its group; those on the way to it stay outside.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set repair_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $before_repair [$inst getName]]} continue
    lappend repair_cells $inst
    dict set new_set $inst 1
    lassign [center $inst] x y
    if {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]} { $group addInst $inst }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
puts "eco: [llength $repair_cells] cells added by repair"
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_status $name]} { $inst setPlacementStatus [dict get $frozen_status $name] }
}
check_placement

# fill
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect

# wires of the touched nets, then incremental routing
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire ; incr rerouted }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them had wires"
global_route -end_incremental

# On a routed block the router can stop at a pin of an untouched net that has no access
# point left. The nets of the pins that its message names lose their wires too, and the
# route runs once more.
set route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc [flow_env STAGE_DIR]/eco.drc.rpt]
if {[catch { detailed_route {*}$route_args } message]} {
    set blocked 0
    foreach {match inst_name pin_name} [regexp -all -inline {([^\s/]+)/([^\s/.]+)} $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] ; incr blocked }
    }
    if {!$blocked} { error "eco: $message" }
    puts "eco: $blocked more nets lose their wires after the router stopped"
    detailed_route {*}$route_args
}
set report [open [flow_env STAGE_DIR]/eco.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $markers router violations left"

set rules [flow_env PLATFORM_DIR]/rcx_patterns.rules
set_extraction_rules_file $rules
save_stage [flow_env STAGE_DIR] $part_top

# extracted timing, functional mode
extract_parasitics -ext_model_file $rules -for_timing
set_case_analysis 0 [get_ports scan_en]
report_stage_timing [flow_env STAGE_DIR] eco
report_design_area
