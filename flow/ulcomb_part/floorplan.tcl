# Partition floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/ulcomb_part/config.tcl

load_netlist [flow_env STAGE_NETLIST] $part_top SS
read_sdc [flow_env PART_SDC]
set_platform_rc
dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# outline and rows
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source [flow_env PLATFORM_DIR]/openRoad/make_tracks.tcl

# Banks, in facing pairs across a pin channel: the west bank of a pair is mirrored so
# that its pins face east. The rows and the bank in each place follow the arrangement.
#   facing_rows  bank 2i in the north row and bank 2i+1 in the south row, both in column
#                i above and below lane i; the band between the rows holds the lanes and
#                the bundle
#   lane_pairs   the same rows, with the two banks of lane i facing each other across one
#                channel, lanes 0 to 3 in the north row and 4 to 7 in the south row
#   north_block  both rows along the north edge, bank 2i above bank 2i+1 in column i; the
#                lanes and the bundle take the band below them
# South-row banks are flipped in y, so that every bank has its read data pins toward the
# band.
set banks {}
set bank_ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} { lappend banks $inst }
}
if {[llength $banks] != 16} { error "floorplan: [llength $banks] banks, 16 expected" }

set master [[lindex $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set side_margin [expr {($die_width - 4 * $pair_width) / 2}]
if {$side_margin < 0} { error "floorplan: four bank pairs need [expr {4 * $pair_width}] um" }

set row_gap [expr {2 * $bank_halo}]
set row_y [dict create \
    north [expr {$die_height - $bank_height}] \
    south 0.0 \
    lower [expr {$die_height - 2 * $bank_height - $row_gap}]]
switch $bank_arrangement {
    facing_rows - lane_pairs {
        set band [list [expr {$bank_height + $bank_halo + 1.0}] [expr {$die_height - $bank_height - $bank_halo - 1.0}]]
    }
    north_block {
        set band [list 1.0 [expr {[dict get $row_y lower] - $bank_halo - 1.0}]]
    }
    default { error "floorplan: no bank arrangement $bank_arrangement" }
}
lassign $band band_low band_high
puts "floorplan: banks as $bank_arrangement, band from [format %.2f $band_low] to [format %.2f $band_high] um"

foreach inst $banks {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $bank_index_regexp $name -> index]} { error "floorplan: no bank index in $name" }
    set lane [expr {$index / 2}]
    switch $bank_arrangement {
        facing_rows {
            set column $lane
            set row [expr {$index % 2 ? "south" : "north"}]
        }
        lane_pairs {
            set column [expr {2 * ($lane % 4) + $index % 2}]
            set row [expr {$lane < 4 ? "north" : "south"}]
        }
        north_block {
            set column $lane
            set row [expr {$index % 2 ? "lower" : "north"}]
        }
    }
    set west_of_pair [expr {$column % 2 == 0}]
    set x [expr {$side_margin + ($column / 2) * $pair_width}]
    if {!$west_of_pair} { set x [expr {$x + $bank_width + $bank_channel}] }
    if {$row eq "south"} {
        set orient [expr {$west_of_pair ? "R180" : "MX"}]
    } else {
        set orient [expr {$west_of_pair ? "MY" : "R0"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x [dict get $row_y $row]] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Constant bank inputs (the unused top of each write word) get a tie cell of their own
# beside each bank's pins, rather than one tie and a buffer tree across the partition.
foreach inst $banks {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} { set driver $term }
        }
        if {$driver eq ""} continue
        set master [[$driver getInst] getMaster]
        set key [list [$inst getName] [$master getName]]
        if {![dict exists $bank_ties $key]} {
            regexp $bank_index_regexp [string map {\\ ""} [$inst getName]] -> index
            set tie [odb::dbInst_create $block $master bank${index}_tie]
            set tie_net [odb::dbNet_create $block bank${index}_tie_[string tolower [string range [$master getName] 3 4]]]
            [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
            set x [expr {$pins_east ? [$box xMax] + round(2 * $dbu) : [$box xMin] - round(2 * $dbu)}]
            $tie setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
            $tie setPlacementStatus PLACED
            dict set bank_ties $key $tie_net
        }
        $iterm connect [dict get $bank_ties $key]
        if {[llength [$net getITerms]] == 1} {
            set old [$driver getInst]
            odb::dbNet_destroy $net
            odb::dbInst_destroy $old
        }
    }
}
puts "floorplan: [dict size $bank_ties] tie cells beside the banks"

# Edge pins. Straps are skipped, and each pin takes the free track nearest its place.
proc strap_clear {layer position} {
    global m5_width m5_spacing m5_pitch m5_offset m6_width m6_spacing m6_pitch m6_offset
    if {$layer eq "M5"} {
        set start $m5_offset ; set span [expr {2 * $m5_width + $m5_spacing}] ; set pitch $m5_pitch
    } elseif {$layer eq "M6"} {
        set start $m6_offset ; set span [expr {2 * $m6_width + $m6_spacing}] ; set pitch $m6_pitch
    } else {
        return 1
    }
    set phase [expr {fmod($position - $start + 0.2 + 100 * $pitch, $pitch)}]
    expr {$phase > $span + 0.4}
}

proc track_grid {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set values [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    lmap value $values { expr {$value / double($::dbu)} }
}

set taken {}
proc claim_track {layer direction target} {
    global taken
    set best ""
    foreach track [track_grid $layer $direction] {
        if {[dict exists $taken $layer $track] || ![strap_clear $layer $track]} continue
        if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track }
    }
    if {$best eq ""} { error "floorplan: no free $layer track near $target" }
    dict set taken $layer $best 1
    return $best
}

proc put_pin {name layer edge position} {
    global die_width die_height pin_depth
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    switch $edge {
        west  { set location [list 0 $position] ; set size [list $pin_depth $width] }
        east  { set location [list $die_width $position] ; set size [list $pin_depth $width] }
        north { set location [list $position $die_height] ; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc bus_bits {name} {
    lsort -integer -decreasing [lmap port [get_ports -quiet $name\[*\]] {
        regexp {\[(\d+)\]$} [get_name $port] -> bit
        set bit
    }]
}

# The bundle runs straight along the band. Partner pins on the west and east edges
# share a height, so the wires between abutting copies are straight. Partial sums take the
# middle of the band, next to the add at mid-width, and the sample slices lie above and below.
set slots {}
foreach bit [bus_bits smp_in_data] { if {$bit >= 64} { lappend slots [list smp_in_data\[$bit\] smp_out_data\[$bit\]] } }
foreach side {valid first} { lappend slots [list smp_in_$side smp_out_$side] }
foreach bit [bus_bits smp_in_group] { lappend slots [list smp_in_group\[$bit\] smp_out_group\[$bit\]] }
foreach bit [bus_bits psum_in_data] { lappend slots [list psum_in_data\[$bit\] psum_out_data\[$bit\]] }
lappend slots [list "" psum_out_valid]
foreach bit [bus_bits psum_out_layer] { lappend slots [list "" psum_out_layer\[$bit\]] }
foreach bit [bus_bits smp_in_data] { if {$bit < 64} { lappend slots [list smp_in_data\[$bit\] smp_out_data\[$bit\]] } }

set step [expr {($band_high - $band_low) / [llength $slots]}]
set slot 0
foreach pair $slots {
    set layer [lindex $bundle_layers [expr {$slot % 2}]]
    set y [claim_track $layer y [expr {$band_high - ($slot + 0.5) * $step}]]
    lassign $pair west east
    if {$west ne ""} { put_pin $west $layer west $y }
    put_pin $east $layer east $y
    incr slot
}

# North edge. The write port and the clock sit at mid-width, between the two middle pairs,
# and each scan chain's two pins sit over the run of flops that the chain takes.
set middle [expr {$die_width / 2}]
put_pin clk $north_layer north [claim_track $north_layer x $middle]
put_pin rst_n $north_layer north [claim_track $north_layer x [expr {$middle - 1.0}]]
put_pin scan_en $north_layer north [claim_track $north_layer x [expr {$middle + 1.0}]]
set write_pins [concat wr_valid wr_ready \
    [lmap b [bus_bits wr_antenna] { format wr_antenna\[%d\] $b }] \
    [lmap b [bus_bits wr_layer] { format wr_layer\[%d\] $b }] \
    [lmap b [bus_bits wr_group] { format wr_group\[%d\] $b }] \
    [lmap b [bus_bits wr_weight] { format wr_weight\[%d\] $b }]]
set offset [expr {-0.25 * [llength $write_pins]}]
foreach name $write_pins {
    if {abs($offset) < 1.5} { set offset 1.5 }
    put_pin $name $north_layer north [claim_track $north_layer x [expr {$middle + $offset}]]
    set offset [expr {$offset + 0.5}]
}
set run_width [expr {$die_width / $scan_chains}]
for {set k 0} {$k < $scan_chains} {incr k} {
    set center [expr {($k + 0.5) * $run_width}]
    put_pin scan_in\[$k\] $north_layer north [claim_track $north_layer x [expr {$center - 0.25 * $run_width}]]
    put_pin scan_out\[$k\] $north_layer north [claim_track $north_layer x [expr {$center + 0.25 * $run_width}]]
}

# taps; rows cut beside the banks keep the channel width, which stays over 14 um
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $bank_halo -halo_width_y $bank_halo

# Partial-sum add at mid-width. Its cells and their spares are fenced there at half
# density, so the late change to a saturating add finds room beside them.
set psum_cells [get_cells $psum_add_pattern]
set psum_area 0.0
foreach {master count} [concat $spare_cells [list $spare_tie 1]] {
    set psum_area [expr {$psum_area + $count * [get_property [lindex [get_lib_cells */$master] 0] area]}]
}
foreach cell $psum_cells { set psum_area [expr {$psum_area + [get_property [get_lib_cells -of_objects $cell] area]}] }
set fence_area [expr {$psum_area / ($psum_density / 100.0)}]
set fence_height [expr {min($band_high - $band_low - 4.0, sqrt($fence_area / 2.0))}]
set fence_width [expr {$fence_area / $fence_height}]
set band_middle [expr {($band_low + $band_high) / 2}]
set fence [list [expr {$middle - $fence_width / 2}] [expr {$band_middle - $fence_height / 2}] \
               [expr {$middle + $fence_width / 2}] [expr {$band_middle + $fence_height / 2}]]
set region [odb::dbRegion_create $block psum_add]
odb::dbBox_create $region {*}[lmap v $fence { um $v }]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region psum_add]
foreach cell $psum_cells { $group addInst [sta::sta_to_db_inst $cell] }
puts "floorplan: [llength $psum_cells] cells of the partial-sum add ([format %.1f $psum_area] um2 with spares) fenced in [format "%.1f x %.1f" $fence_width $fence_height] um"

# grid
source flow/ulcomb_part/pdn.tcl

# scan flops
swap_scan_flops scan_en
global_connect

report_design_area
save_stage [flow_env STAGE_DIR] $part_top
