# Partition layout settings

set part_top ulcomb_part

# Outline: the banks (11,236 um2) and the routed standard cells (about 5,600 um2) at 62%
# utilization and 1.7:1, on whole sites and rows
set die_width 215.73
set die_height 126.90

# Banks: two rows of eight, in facing pairs across a pin channel. The arrangement is
# facing_rows, lane_pairs or north_block (see floorplan.tcl); facing_rows had the best
# routed timing of the three.
set bank_arrangement facing_rows
set bank_master fakeram_256x64
set bank_index_regexp {^g_bank\[(\d+)\]}
set bank_channel 18.0
set bank_halo 1.0
set read_register_pattern {g_bank\[%d\]\.u_bank\.word\[(\d+)\]}

# lanes and the partial-sum add
set lane_pattern {g_lane[%d].u_lane.*}
set psum_add_pattern {u_psum_add.*}
set psum_density 50

# Spare gates for the late change, enough for a 64-bit choice between the sum and a limit
set spare_cells {AO22x1_ASAP7_75t_R 64 NAND2x1_ASAP7_75t_R 16 NOR2x1_ASAP7_75t_R 16 XNOR2x1_ASAP7_75t_R 8 INVx1_ASAP7_75t_R 8}
set spare_tie TIELOx1_ASAP7_75t_R

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# edge pins: the bundle on M4 and M6 in the middle band, the rest on M5 at the north edge
set bundle_layers {M4 M6}
set north_layer M5
set pin_depth 0.48

# placement
set place_density 0.60
set scan_chains 16

# Hold repair may use the delay cells, which the platform's list of unused cells bars
# with the other small sizes. One HB4xp67 gives about 40 ps at the fast corner, where a
# chain of three buffers was needed before.
set hold_cells {*/HB*xp67_ASAP7_75t_R}

# Power grid: M1 and M2 rails, M5 straps over the banks' M4 pins, M6 straps as supply
# pins. At a 5.4 um M5 pitch the routed partition dropped 0.96% of the supply at the
# port registers of the west edge, against the partition's share of 1.0%; at 2.7 um it
# dropped 0.30%.
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513


# Options of the setup repair on global routes, which sizes all cells together. A
# derivative whose Vt swaps there break the SLVT share keeps each cell's flavour.
set route_setup_options {}

# A derivative's own settings files, named in PART_SETTINGS, follow and override these
if {[info exists ::env(PART_SETTINGS)]} {
    foreach settings $::env(PART_SETTINGS) { source $settings }
}
