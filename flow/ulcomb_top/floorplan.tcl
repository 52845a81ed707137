# ulcomb_top floorplan: partition row, north strip, keep-outs, memories, pins, taps, grid, scan flops

source flow/common/setup.tcl
source flow/common/scan.tcl

load_netlist [flow_env STAGE_NETLIST] ulcomb_top SS
read_sdc [flow_env TOP_SDC]
set_platform_rc
dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc masters_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Main sizes
# The die is the partition row plus 15 um margins, channels of 10 to 12 um and
# the strip above it. The core is inset by four rows so that the pins keep clear
# of the rails.
set site_width 0.054
set row_height 0.270
set inset [expr {4 * $row_height}]
set margin 15.0
set channel_min 9.0
set channel_max 12.0
set strip_height 56.0

set partitions [masters_of ulcomb_part]
if {[llength $partitions] != 4} { error "floorplan: expected 4 partitions, found [llength $partitions]" }
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# The channel is the narrowest one of at least 9 um with which the partitions
# repeat every whole number of 5.4 um. Every partition edge then has the same
# place between the M7 supply straps, which the grid needs to run them at 5.4 um.
set channel [expr {ceil(($part_width + $channel_min) / 5.4 - 1e-6) * 5.4 - $part_width}]
if {$channel > $channel_max} {
    error "floorplan: a $part_width um partition needs a [format %.3f $channel] um channel for the 5.4 um strap pitch"
}

set die_width [expr {2 * $margin + 4 * $part_width + 3 * $channel}]
set die_width [expr {ceil($die_width / (4 * $site_width)) * 4 * $site_width}]
set core_height [expr {ceil(($part_height + $strip_height) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $inset}]
set core_right [expr {$die_width - $inset}]
set core_top [expr {$die_height - $inset}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $inset $inset $core_right $core_top]
source [flow_env PLATFORM_DIR]/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, channels %.3f um" $die_width $die_height $part_width $part_height $channel]

# Partition row
# West to east in instance order, R0, flush with the south edge of the core.
set strip_bottom 0.0
set x $margin
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $x $inset] -orientation R0
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set strip_bottom [expr {max($strip_bottom, [$box yMax] / double($dbu))}]
    set x [expr {[$box xMax] / double($dbu) + $channel}]
}

# Keep-outs in the margins and channels
# These rows are under 14 um wide and get no taps, so no cell may go there.
set edges [list $inset]
foreach inst $partitions {
    set box [$inst getBBox]
    lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lappend edges $core_right
foreach {left right} $edges {
    if {$right - $left > 0.001} {
        create_blockage -region [list $left $inset $right $strip_bottom]
    }
}

# Section buffer memories
# Two groups of four at mid-width, flush with the north edge of the core.
# Within a group the pairs face each other (MY, R0) across a pin channel. The
# tap step keeps 2 um off each memory and drops rows under 14 um, so the
# channel is 19 um wide: a 16 um channel lost its rows, and with them every
# cell beside the memories' pins.
set memories [masters_of fakeram_256x64]
if {[llength $memories] != 8} { error "floorplan: expected 8 memories, found [llength $memories]" }
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
set pin_channel 19.0
set middle_gap 80.0
set middle [expr {$die_width / 2}]
set group_width [expr {4 * $memory_width + 2 * $pin_channel}]
set memory_y [expr {$core_top - $memory_height}]
set group_left [list [expr {$middle - $middle_gap / 2 - $group_width}] [expr {$middle + $middle_gap / 2}]]
foreach group {0 1} {
    set x [lindex $group_left $group]
    foreach pair {0 1} {
        set index [expr {4 * $group + 2 * $pair}]
        place_macro -macro_name [[lindex $memories $index] getName] -location [list $x $memory_y] -orientation MY
        set x [expr {$x + $memory_width + $pin_channel}]
        place_macro -macro_name [[lindex $memories [expr {$index + 1}]] getName] -location [list $x $memory_y] -orientation R0
        set x [expr {$x + $memory_width}]
    }
}
foreach inst $memories { $inst setPlacementStatus FIRM }

# Framer and formatter at the ends of the strip
# Left free, the framer followed its configuration to mid-width, and its
# sample outputs then crossed 400 um back to u_part0 with 3 ps to spare. Each
# unit is held in a region at its end of the strip, beside its pins and its
# partition; other cells may still share the region.
set end_width 60.0
set ends [list smp_framer [list $inset $strip_bottom [expr {$inset + $end_width}] $core_top] \
               out_fmt [list [expr {$core_right - $end_width}] $strip_bottom $core_right $core_top]]
foreach {unit box} $ends {
    set region [odb::dbRegion_create $block $unit]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $unit]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_$unit.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} { error "floorplan: no cells of u_$unit" }
    puts "floorplan: $members cells of u_$unit held at [format "%.1f to %.1f um" [lindex $box 0] [lindex $box 2]]"
}

# Pins
# Samples enter on the west edge beside the framer, layers leave on the east
# edge beside the formatter, and the rest sits on the north edge at mid-width
# above the parser. Scan inputs sit above u_part0, where the chains enter the
# partitions, and scan outputs above u_part3, where they leave them for the
# top's own segment. Chain 0 ends on the APB flops, so its output sits with the
# APB pins.
set part0 [[lindex $partitions 0] getBBox]
set part3 [[lindex $partitions 3] getBBox]
set north_left [expr {$middle - 120}]
set north_right [expr {$middle + 120}]
set_io_pin_constraint -pin_names [get_ports fft_*] -region left:$strip_bottom-$core_top
set_io_pin_constraint -pin_names [get_ports lyr_*] -region right:$strip_bottom-$core_top
set_io_pin_constraint -pin_names [get_ports {clk pclk}] -region top:[expr {$middle - 3}]-[expr {$middle + 3}]
set_io_pin_constraint -pin_names [get_ports {bfw_* apb_* rst_n presetn scan_en test_mode scan_out[0]}] \
    -region top:$north_left-$north_right
set_io_pin_constraint -pin_names [get_ports scan_in*] \
    -region top:[expr {[$part0 xMin] / double($dbu)}]-[expr {[$part0 xMax] / double($dbu)}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [get_ports scan_out*] [get_ports {scan_out[0]}]] \
    -region top:[expr {[$part3 xMin] / double($dbu)}]-[expr {[$part3 xMax] / double($dbu)}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# Taps
# Row pieces narrower than 14 um are dropped, which clears the margins and
# channels of rows altogether.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -row_min_width 14

# Power grid
source flow/ulcomb_top/pdn.tcl

# Scan flops, SI left open until the chains are stitched
swap_scan_flops scan_en
global_connect

report_design_area
save_stage [flow_env STAGE_DIR] ulcomb_top
