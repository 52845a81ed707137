# Parasitics of one level for flat timing: extracted from a routed DEF, estimated from a placed one

source flow/common/setup.tcl

set def [flow_env PARASITICS_DEF]
set stage [flow_env PARASITICS_STAGE]
set spef [flow_env PARASITICS_SPEF]
if {![file readable $def]} {
    puts "FAIL input: cannot read $def"
    exit 1
}
file mkdir [file dirname $spef]
file delete -force $spef

read_platform_lefs
read_corner_libs SS
read_def $def
set_platform_rc

# Options of the extraction that only one tool knows come from the make file.
if {$stage eq "route"} {
    set options [expr {[info exists ::env(PARASITICS_EXTRACT_ARGS)] ? $::env(PARASITICS_EXTRACT_ARGS) : ""}]
    extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules {*}$options
    write_spef $spef
} elseif {$stage eq "place"} {
    estimate_parasitics -placement -spef_file $spef
} else {
    puts "FAIL input: stage $stage is neither route nor place"
    exit 1
}

if {![file exists $spef] || [file size $spef] == 0} {
    puts "FAIL output: no SPEF written to $spef"
    exit 1
}
puts "parasitics of [[ord::get_db_block] getName] ($stage) in $spef"
