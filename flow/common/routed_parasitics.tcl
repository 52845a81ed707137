# Parasitics of a routed level with the open extractor, from the DEF that routing wrote

source flow/common/setup.tcl

read_platform_lefs
read_corner_libs SS
read_def [flow_env ROUTED_DEF]

# The platform's wire values give the vias their resistance, which the technology LEF
# leaves at zero. ASAP7 has one set of rules, so one file serves every corner.
set_platform_rc
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules

set spef [flow_env ROUTED_SPEF]
file mkdir [file dirname $spef]
write_spef $spef
