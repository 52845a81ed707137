# Synthesis of one level, driven by tools/tools.mk through the environment

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synthesis: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT_DIR]
file mkdir $out $out/reports

# libraries, slow corner, macros last
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count [setting SYNTH_THREADS 4]

# sources
set blackboxes [setting SYNTH_BLACKBOXES none]
set rtl_options {}
foreach dir [setting SYNTH_INCLUDES none] {
    if {$dir ne "none"} { lappend rtl_options -include $dir }
}
foreach box $blackboxes {
    if {$box ne "none"} { lappend rtl_options -blackbox $box }
}
read_rtl -top $top {*}$rtl_options [setting SYNTH_RTL]

# Registers stay one to one with the RTL, so the sign-off rtl check and the
# equivalence checker can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept only to group cells by unit; logic still crosses their borders.
# Those named in SYNTH_KEEP_MODULES keep their borders too.
set_keep_hierarchy -all -across
set kept [setting SYNTH_KEEP_MODULES none]
if {$kept ne "none"} { set_keep_hierarchy $kept }

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# constraints, slow corner
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# The RTL instantiates its clock gates; an always-open one would otherwise go.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# The price on the leakiest flavour holds SLVT to a share of the cells.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

synthesize -stages $out/stages

report_results > $out/reports/results.txt
report_estimate > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells_by_module.txt
report_cell_usage -flat > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist -flat -paths $out/$top.v
