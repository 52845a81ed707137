# Top views for chip integration, one corner a session, since with several corners
# loaded every view gets the slow clock-to-output.

source flow/common/setup.tcl

set corner [flow_env VIEW_CORNER]
set out [flow_env STAGE_DIR]
file mkdir $out

load_stage [flow_env VIEW_ODB] $corner
set ::clock_tree_built 1
read_sdc [flow_env TOP_SDC]
set_platform_rc
set_propagated_clock [all_clocks]
load_layout_hooks
extract_routed [flow_env PLATFORM_DIR]/rcx_patterns.rules

set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
