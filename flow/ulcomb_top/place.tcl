# ulcomb_top placement at the slow corner: scan stitching, repair, legal placement

source flow/common/setup.tcl

load_stage [flow_env FLOORPLAN_ODB] SS
read_sdc [flow_env TOP_SDC]
set_platform_rc
dont_use_cells

# SLVT only where setup needs it
# Placement and repair take RVT and LVT first, and SLVT is freed only for a
# second setup repair if the first leaves a miss, so that the SLVT share stays
# under its quarter of the cells.
set slvt [get_lib_cells *_SL]
set_dont_use $slvt
set_routing_layers -signal M2-M7 -clock M2-M7

# First pass, then chains by location
# The strip is mostly empty, so a density of 0.6 keeps the logic close to
# its pins and macros.
global_placement -density 0.6
source flow/ulcomb_top/scan_stitch.tcl

# Port buffers, once the chains are stitched
buffer_ports

# Timing-driven pass with the chains in
global_placement -timing_driven -incremental -density 0.6
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
detailed_placement
estimate_parasitics -placement
repair_timing -setup
if {[sta::worst_slack -max] < 0} {
    unset_dont_use $slvt
    dont_use_cells
    repair_timing -setup
}
detailed_placement
check_placement

# The lockup latches and repair cells join the supplies
global_connect

# Reports
set dir [flow_env STAGE_DIR]
estimate_parasitics -placement
report_stage_timing $dir/reports place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/reports/place.electrical.rpt
report_design_area
report_cell_usage > $dir/reports/place.cells.rpt

save_stage $dir ulcomb_top
