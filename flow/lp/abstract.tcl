# The respun partition's views for the top, as the partition's own (one corner a session),
# with the abstract's edge band written as its shapes are: the respin keeps its wires
# clear of the top's wires there, which stay as release 1.2 routed them, and merged
# shapes on either side of a top wire would cover it in the abstract.

source flow/common/setup.tcl
source flow/ulcomb_part/config.tcl

set corner [flow_env PART_VIEW_CORNER]
set out [flow_env STAGE_DIR]
file mkdir $out

load_stage [flow_env VIEW_ODB] $corner
set ::clock_tree_built 1
read_sdc [flow_env PART_SDC]
set_platform_rc
set_propagated_clock [all_clocks]
load_layout_hooks
extract_routed [flow_env PLATFORM_DIR]/rcx_patterns.rules

write_timing_model -library_name ${part_top}_$corner -cell_name $part_top $out/${part_top}_$corner.lib
if {$corner eq "SS"} {
    if {[info commands write_block_lef_detailed] eq ""} { error "abstract: the tool layer gives no write_block_lef_detailed" }
    write_block_lef_detailed $out/$part_top.lef
}
