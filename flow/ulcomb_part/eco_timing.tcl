# Timing of a routed partition into the registers that the changed module feeds

source flow/common/setup.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [flow_env LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_db [flow_env TIMING_ODB]
set ::clock_tree_built 1
read_sdc [flow_env PART_SDC]
set_propagated_clock [all_clocks]
set_platform_rc
set rules [flow_env PLATFORM_DIR]/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
set_case_analysis 0 [get_ports scan_en]
source [flow_env ECO_CONE]

set pins {}
dict for {name sinks} $eco_outputs {
    foreach sink $sinks { lappend pins [get_pins "[lindex $sink 0]/[lindex $sink 1]"] }
}
set label [flow_env TIMING_LABEL]
foreach corner {SS FF} {
    foreach {scope to} [list partition {} module [list -to $pins]] {
        set setup [get_property [lindex [find_timing_paths {*}$to -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths {*}$to -path_delay min -corner $corner] 0] slack]
        puts [format "timing %s %s %s setup %.1f ps hold %.1f ps" $label $scope $corner $setup $hold]
    }
}
