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
    if {[info exists ::env(PART_ABSTRACT_SETTINGS)] && $::env(PART_ABSTRACT_SETTINGS) ne ""} {
        source $::env(PART_ABSTRACT_SETTINGS)
    }
    if {[info exists part_abstract_corridors]} {
        # A flow that keeps corridors for the top's wires in its edge band names a finer
        # abstract for them and the script that takes its shapes there.
        dict with part_abstract_corridors {
            write_block_lef $out/${part_top}_coarse.lef
            write_block_lef $out/${part_top}_fine.lef $fine_bloat
            exec python3 $script $out/${part_top}_coarse.lef $out/${part_top}_fine.lef $edges $halo $pin_keep \
                $out/$part_top.lef >@ stdout
        }
    } elseif {[info commands write_block_lef] ne ""} {
        write_block_lef $out/$part_top.lef
    } else {
        write_abstract_lef -bloat_occupied_layers $out/$part_top.lef
    }
}
