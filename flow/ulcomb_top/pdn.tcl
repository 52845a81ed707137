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
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
# A strap that straddles a partition's edge gets two via arrays, one to the top's M6
# rail that ends there and one to the partition's M6 pin that starts there, and their
# cuts break the V6 spacing rule (112 markers at u_part0 and u_part1). The offset is the
# first one that keeps each VDD and VSS pair of M7 straps 1 um off every partition edge.
set m7_pitch 10.8
set m7_pair [expr {2 * 0.544 + 0.48}]
set grid_block [ord::get_db_block]
set grid_dbu [expr {double([$grid_block getDbUnitsPerMicron])}]
set core_left [expr {[[$grid_block getCoreArea] xMin] / $grid_dbu}]
set edges {}
foreach inst [$grid_block getInsts] {
    if {[[$inst getMaster] getName] ne "ulcomb_part"} continue
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        lappend edges [expr {fmod($x / $grid_dbu - $core_left, $m7_pitch)}]
    }
}
set m7_offset ""
for {set step 0} {$step < 200 && $m7_offset eq ""} {incr step} {
    set offset [expr {$step * 0.054}]
    set clear 1
    foreach edge $edges {
        foreach shift [list [expr {-$m7_pitch}] 0 $m7_pitch] {
            set gap_left [expr {$edge + $shift - ($offset + $m7_pair)}]
            set gap_right [expr {$offset - ($edge + $shift)}]
            if {$gap_left < 1.0 && $gap_right < 1.0} { set clear 0 }
        }
    }
    if {$clear} { set m7_offset $offset }
}
if {$m7_offset eq ""} { error "pdn: no M7 offset keeps clear of the partition edges" }
puts "pdn: M7 straps at offset $m7_offset um"
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset $m7_offset
# M8 and M9 repeat every 12.5 um: at 25 um the memory groups dropped 3.3% on VSS, much of it
# along the thin M9 straps between the bumps.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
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
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
