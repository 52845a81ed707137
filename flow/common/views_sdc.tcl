# Constraints of one mode for hand-off, with the port budgets resolved
#
# The project's SDC counts port budgets from the mean clock arrival at the port
# registers, which a helper of the sign-off command finds on the built tree. Here the
# routed database at SS is read with extracted wires, and the constraints are written
# back with the reference pin that the helper chose, so that an integrator needs no
# helper.

source flow/common/setup.tcl

load_stage [flow_env VIEW_ODB] SS
set_platform_rc
load_layout_hooks
extract_routed [flow_env PLATFORM_DIR]/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc [flow_env VIEW_SDC]
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 [flow_env VIEW_OUT]
