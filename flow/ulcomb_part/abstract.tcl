# Partition views for the top: LEF, and Liberty at one corner a session, because with
# several corners loaded every view gets the slow clock-to-output.

source flow/common/setup.tcl
source flow/ulcomb_part/config.tcl

set corner [flow_env PART_VIEW_CORNER]
set out [flow_env STAGE_DIR]
file mkdir $out

load_stage [flow_env PLACED_ODB] $corner
read_sdc [flow_env PART_SDC]
set_platform_rc
estimate_parasitics -placement

write_timing_model -library_name ${part_top}_$corner -cell_name $part_top $out/${part_top}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$part_top.lef
}
