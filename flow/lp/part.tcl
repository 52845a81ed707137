# Respin settings, on top of the released partition's

# Spare clusters: two-input gates, AO22, inverters, a buffer and two scan flops each.
# Every logic cell must lie within 30 um of a cluster; the placement aims at 26 um, so
# that legalization and repair keep it.
set spare_cluster_cells {NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}
set spare_band_pitch 43.0
set spare_reach_aim 26.0
set spare_reach 30.0

# Clock tree
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_cells {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 45

# Root delay: the released partition's mean register arrival at its clock stage (late at
# SS, early at FF, placement parasitics), the cells that the chain may take and the SS
# delay of one stage, which sets the chain's length
set clock_arrival_aim_ss 291.4
set clock_arrival_aim_ff 146.7
set clock_delay_stage_ss 15.0
set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

# Recovery after routing: the slack that every path through a changed cell keeps, and
# the cells that stay (clock tree, spares, port buffers, tie, fill and tap cells)
set recover_setup_margin 8
set recover_hold_margin 5
set recover_skip {clkbuf* clkload* clock_root_delay* spare* input* output* *TIE* *FILLER* *DECAP* *TAP* ICG* HB*}
