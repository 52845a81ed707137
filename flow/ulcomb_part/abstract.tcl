# Partition views for the top. Each corner's Liberty is written in a session of its own,
# because with several corners loaded every view gets the slow clock-to-output.

source flow/common/setup.tcl
source flow/ulcomb_part/config.tcl

set corner [flow_env PART_VIEW_CORNER]
set out [flow_env STAGE_DIR]
file mkdir $out

# From a routed database (routing or a stage after it) the views carry the tree's latency
# and extracted wires; from the placed one, ideal clocks and estimated wires.
set stage [flow_env VIEW_STAGE]
load_stage [flow_env VIEW_ODB] $corner
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc [flow_env PART_SDC]
set_platform_rc
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
if {$stage in {route recover}} {
    load_layout_hooks
    extract_routed [flow_env PLATFORM_DIR]/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${part_top}_$corner -cell_name $part_top $out/${part_top}_$corner.lib
if {$corner eq "SS"} {
    load_layout_hooks
    if {[info commands write_block_lef] ne ""} {
        write_block_lef $out/$part_top.lef
    } else {
        write_abstract_lef -bloat_occupied_layers $out/$part_top.lef
    }
}
