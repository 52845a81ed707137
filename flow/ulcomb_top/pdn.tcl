# Power grid of the top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip rails and the mesh up to M9
# M5 and M6 stop at the partitions, whose own grid uses those layers. M7 runs
# over everything, and M9 carries the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
# The memories' drop runs mostly along M6 to their own M5 straps, so the strip's M6
# pairs come every 5.4 um.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5

# M7 over the partitions
# Sign-off's drop analysis feeds each partition's current into its M6 pins along the
# partition's middle, so the drop there is set by how far those thin pins run to the
# next M7 strap. With the wider M8 and M9 below and 91.7 mW a partition, the partitions
# dropped 2.2% on VSS at a 10.8 um pitch and 1.6% at 5.4 um. A strap that
# straddles a partition's edge gets two via arrays, one to the top's M6 rail that ends
# there and one to the partition's M6 pin that starts there, and their cuts break the
# V6 spacing rule (112 markers at u_part0 and u_part1). So the straps run at 5.4 um,
# at the first offset that keeps them all 1 um off every partition edge; the floorplan
# sets the partition pitch to a whole number of 5.4 um for that.
set m7_pair [expr {2 * 0.544 + 0.48}]
set grid_block [ord::get_db_block]
set grid_dbu [expr {double([$grid_block getDbUnitsPerMicron])}]
set core_left [expr {[[$grid_block getCoreArea] xMin] / $grid_dbu}]
set part_edges {}
foreach inst [$grid_block getInsts] {
    if {[[$inst getMaster] getName] ne "ulcomb_part"} continue
    set box [$inst getBBox]
    lappend part_edges [expr {[$box xMin] / $grid_dbu - $core_left}] [expr {[$box xMax] / $grid_dbu - $core_left}]
}
set m7_pitch 5.4
set m7_offset ""
for {set step 0} {$step * 0.054 < $m7_pitch && $m7_offset eq ""} {incr step} {
    set offset [expr {$step * 0.054}]
    set clear 1
    foreach x $part_edges {
        set edge [expr {fmod($x, $m7_pitch)}]
        foreach shift [list [expr {-$m7_pitch}] 0 $m7_pitch] {
            set gap_left [expr {$edge + $shift - ($offset + $m7_pair)}]
            set gap_right [expr {$offset - ($edge + $shift)}]
            if {$gap_left < 1.0 && $gap_right < 1.0} { set clear 0 }
        }
    }
    if {$clear} { set m7_offset $offset }
}
if {$m7_offset eq ""} { error "pdn: no M7 offset at 5.4 um keeps clear of the partition edges" }
puts "pdn: M7 straps every $m7_pitch um at offset $m7_offset um"
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset $m7_offset

# M8 and M9 near their widest (2 um), 1.8 um straps 1.0 um apart, so a rail has a strap
# every 5.6 um and each bump pad sits over two or three of its own. With 1.6 um straps
# every 12.5 um the partitions dropped 3.5% on VSS.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays on V6 and V8 break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -macro -cells ulcomb_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories: M5 straps across their M4 supply pins
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# no supply via at a stripe end beside a memory signal pin (M4.S.2, 40 nm)
source flow/common/memory_vias.tcl
clear_vias_at_memory_pins [list fakeram_256x64] 0.040
