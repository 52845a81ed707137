# Respin settings, on top of the released partition's

# Spare clusters: two-input gates, AO22, inverters, a buffer and two scan flops each.
# Every logic cell must lie within 30 um of a cluster. Clusters are placed for the cells
# of the first global placement at 22 um, since the clock tree's and repair's cells come
# later: at 26 um two leaf buffers of the tree ended 31.2 um from the nearest cluster.
set spare_cluster_cells {NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}
set spare_band_pitch 43.0
set spare_reach_aim 22.0

# Clock tree: the skew bound and slew aim, the farthest a port register may lie from the
# mean as the stage estimates it (the released tree had them 4 to 18 ps before it)
set clock_max_skew 30
set clock_max_slew 45
set clock_port_window 24.0

# Room that a tree leaves below the released mean at SS for repair's changes to the
# tree. Setup repair's last steps, which moved clock leaves and the mean by 16 ps in one
# run, are left out.
set clock_repair_allowance 5.0

# Root and tree cells and tree builder options of each tree that the clock stage builds
# and judges. The tree builder's mean arrival moved by 30 to 90 ps between placements
# that differed in a few spare flops or a few edge blockages, with no cell set or option
# early in all of them (nine trees on each of two such placements: 268.6 to 356.6 ps and
# 281.6 to 331.8 ps at SS), so the stage tries each of these and keeps one that fits. The port window here is
# the stage's estimate; sign-off's arrivals judge the clock rules.
set clock_cluster_small {-sink_clustering_size 24 -sink_clustering_max_diameter 40}
set clock_tree_choices [list \
    {BUFx12f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}} \
    {BUFx12f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}} \
    {BUFx16f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}} \
    {BUFx16f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}} \
    {BUFx12f_ASAP7_75t_L {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}} \
    [list BUFx12f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} $clock_cluster_small] \
    [list BUFx12f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} [concat -no_timing $clock_cluster_small]] \
    [list BUFx16f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} $clock_cluster_small] \
    [list BUFx16f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} [concat -no_timing $clock_cluster_small]] \
    {BUFx12f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -no_timing} \
    {BUFx16f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -no_timing} \
    {BUFx12f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {-sink_clustering_size 16 -sink_clustering_max_diameter 30}} \
    {BUFx16f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {-sink_clustering_size 16 -sink_clustering_max_diameter 30}} \
    {BUFx12f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {-sink_clustering_size 20 -sink_clustering_max_diameter 35}} \
    {BUFx16f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {-sink_clustering_size 20 -sink_clustering_max_diameter 35}} \
    {BUFx12f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {-sink_clustering_size 28 -sink_clustering_max_diameter 45}} \
    {BUFx16f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {-no_timing -sink_clustering_size 16 -sink_clustering_max_diameter 30}} \
    {BUFx12f_ASAP7_75t_L {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {-no_timing -sink_clustering_size 20 -sink_clustering_max_diameter 35}} \
]

# Flavour of the respin's own clock gates, found by name
set clock_gate_patterns {g_lane*.u_lane.g_gate*.u_gate.u_icg u_tree.g_gate*.u_gate.u_icg}
set clock_gate_master ICGx1_ASAP7_75t_L

# Root delay: the mean register arrival that the chain aims at, as the clock stage
# estimates it (late at SS, early at FF, placement parasitics), the SS delay of one
# stage, which sets the chain's length, the cells that the chain may take and the sizes
# that the tree's root may take, which fill in between the cells' steps of about 4 ps.
# The released partition's clock stage reads 291.4 and 146.7 ps, which sign-off reads
# as 245.2 and 142.7 ps. The respin's port registers lie from 12.3 ps before to 6.5 ps
# after their released arrivals at SS, so the SS aim is 2.4 ps later, which puts them
# all within the 10 ps rule. The FF mean only has to stay within 2 ps of the released
# estimate; a layout with the FF mean 1.9 ps over it read +2.9 ps at sign-off.
set clock_arrival_aim_ss 293.8
set clock_arrival_aim_ff 146.7
set clock_arrival_ff_tolerance 2.0
set clock_delay_stage_ss 15.0
set clock_delay_cells {}
foreach flavour {L R SL} {
    foreach size {2 3 4 4f 5 6f} { lappend clock_delay_cells BUFx${size}_ASAP7_75t_$flavour }
}
set clock_root_sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Recovery after routing: the slack that every path through a changed cell keeps, and
# the cells that stay (clock tree, spares, port buffers, tie, fill and tap cells)
set recover_setup_margin 8
set recover_hold_margin 2
set recover_skip {clkbuf* clkload* clock_root_delay* port_clock_delay* spare* input* output* *TIE* *FILLER* *DECAP* *TAP* ICG* HB*}

# Margins of the repair on extracted parasitics that ends the recovery. Hold repair with
# more margin put back the buffers that the recovery takes off the outputs' paths.
set recover_final_setup_margin 10
set recover_final_hold_margin 2

# Setup margin of the last repair, with a gate's inputs taken as switching together as
# the views are timed, so that the views' minimum period stays below the period
set recover_view_setup_margin 2

# Port registers' clocks after routing: the released partition's arrivals (the clock rules
# check's reference), the offset at either corner below which a port register moves onto a
# buffer of its own, and the offset within which the buffer must bring its registers at
# both corners. The rule is 10 ps on the check's arrivals, which read up to 1.3 ps below
# the stage's at SS and up to 2.1 ps above them at FF. One buffer serves registers whose
# SS offsets lie within the spread; the cells are the tree's LVT and RVT buffers. A leaf
# buffer may take any size of them, with its sinks' slew at SS within the bound (ps):
# sign-off allows 60 ps at TT, where slews are smaller; where none of them brings its port
# registers within the threshold, it may take an SLVT buffer. Where no size of a leaf's
# buffer brings its port registers within the threshold, the buffer above it takes the
# size and flavour of these that brings the port registers of all its leaves nearest.
set port_clock_reference tests/cases_lp
set port_clock_threshold 8.0
set port_clock_aim 7.0
set port_clock_spread 6.0
set port_clock_cells {}
foreach flavour {L R} {
    foreach size {2 3 4 4f 5 6f} { lappend port_clock_cells BUFx${size}_ASAP7_75t_$flavour }
}
set port_clock_max_slew 55.0
set port_clock_leaf_cells {}
foreach flavour {L R} {
    foreach size {4 4f 5 6f 8 10 12f 16f} { lappend port_clock_leaf_cells BUFx${size}_ASAP7_75t_$flavour }
}
set port_clock_leaf_fast_cells {}
foreach size {4 4f 5 6f 8 10 12f 16f} { lappend port_clock_leaf_fast_cells BUFx${size}_ASAP7_75t_SL }
