# Common layout procedures: platform views, stage databases, reports

proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "layout: $name is not set"
}

proc read_platform_lefs {} {
    read_lef [flow_env TECH_LEF]
    foreach lef [concat [flow_env CELL_LEFS] [flow_env MACRO_LEFS]] { read_lef $lef }
}

proc read_corner_libs {corner} {
    foreach lib [flow_env LIBS_$corner] { read_liberty $lib }
}

# Wire values of the platform; the clock is estimated on M5, which a built tree uses.
proc set_platform_rc {} {
    source [flow_env PLATFORM_DIR]/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc load_netlist {netlist top corner} {
    read_platform_lefs
    read_corner_libs $corner
    read_verilog $netlist
    link_design $top
}

proc load_stage {odb corner} {
    read_corner_libs $corner
    read_db $odb
}

proc save_stage {dir top} {
    file mkdir $dir
    write_db $dir/$top.odb
    write_def $dir/$top.def
    write_verilog $dir/$top.v
}

proc dont_use_cells {} {
    set cells {}
    foreach pattern [flow_env DONT_USE] {
        foreach cell [get_lib_cells -quiet */$pattern] { lappend cells $cell }
    }
    if {[llength $cells]} { set_dont_use $cells }
}

# timing summary of the loaded corner
proc report_stage_timing {dir name} {
    file mkdir $dir
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $dir/$name.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $dir/$name.hold.rpt
    set out [open $dir/$name.summary w]
    puts $out "wns_ps [format %.1f [sta::worst_slack -max]]"
    puts $out "tns_ps [format %.1f [sta::total_negative_slack -max]]"
    puts $out "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
    close $out
    report_tns
    report_wns
}

# The flow times the scan enable as a free input from the mean clock arrival, so that it
# gets a buffer tree and the shift paths get hold repair. Functional reports put the case
# analysis back.
proc free_scan_enable {port clock} {
    unset_case_analysis [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
}

# Timer settings that the tool layer offers as a hook, where it does
proc load_timer_hooks {} {
    if {[info exists ::env(LAYOUT_HOOKS)]} { uplevel #0 [list source $::env(LAYOUT_HOOKS)] }
    if {[info commands timer_settings] ne ""} { timer_settings }
}

# Extraction of a routed database, by the tool layer's own step where it offers one
proc extract_routed {rules} {
    if {[info commands routed_extraction] ne ""} {
        routed_extraction $rules
    } else {
        extract_parasitics -ext_model_file $rules
    }
}

# Settings and steps that the tool layer offers as hooks, where it does
proc load_layout_hooks {} {
    if {[info exists ::env(LAYOUT_HOOKS)]} { uplevel #0 [list source $::env(LAYOUT_HOOKS)] }
    if {[info commands layout_settings] ne ""} { layout_settings }
}
