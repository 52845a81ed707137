#!/usr/bin/env bash
# CI sequence: the function checks of release 1.0, the derivative, per-layer scaling
# and the power recovery respin run beside the partition flows of the three designs,
# which run side by side, then both tops side by side with the late change's partition
# ECO, then the scaling ECO on the routed top, and the project's own checks. Every step
# runs; the exit status is the count of failed steps.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci/logs
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=""

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "FAIL  $name (exit $status, log $log_dir/$name.log)"
        tail -n 25 "$log_dir/$name.log"
    fi
}

step() {
    local name=$1
    shift
    "$@" > "$log_dir/$name.log" 2>&1
    record "$name" $?
}

# The derivative's and the scaling change's copies of the tree, made once before the
# jobs that read them start
step lanes4_source make lanes4-source
step scale_source make scale-source
step lp_source make lp-source
step lp_top_source make lp-top-source

# function checks beside the partition flows
make function-part SIGNOFF_JOBS=2 > "$log_dir/function_part.log" 2>&1 &
function_part_pid=$!
make function-top SIGNOFF_JOBS=2 > "$log_dir/function_top.log" 2>&1 &
function_top_pid=$!
make function-lanes4-part SIGNOFF_JOBS=2 > "$log_dir/function_lanes4_part.log" 2>&1 &
function_lanes4_part_pid=$!
make function-lanes4-top SIGNOFF_JOBS=2 > "$log_dir/function_lanes4_top.log" 2>&1 &
function_lanes4_top_pid=$!
make function-scale SIGNOFF_JOBS=2 > "$log_dir/function_scale.log" 2>&1 &
function_scale_pid=$!
make function-lp-part SIGNOFF_JOBS=2 > "$log_dir/function_lp_part.log" 2>&1 &
function_lp_part_pid=$!
make function-lp-top SIGNOFF_JOBS=2 > "$log_dir/function_lp_top.log" 2>&1 &
function_lp_top_pid=$!

# the three partitions side by side, then both tops
make lanes4-part-ci > "$log_dir/flow_lanes4_part.log" 2>&1 &
flow_lanes4_part_pid=$!
make lp-part-ci > "$log_dir/flow_lp_part.log" 2>&1 &
flow_lp_part_pid=$!
step flow_part make part-ci
wait $flow_lanes4_part_pid
record flow_lanes4_part $?
wait $flow_lp_part_pid
record flow_lp_part $?

make lanes4-top-ci > "$log_dir/flow_lanes4_top.log" 2>&1 &
flow_lanes4_top_pid=$!
make part-eco > "$log_dir/flow_part_eco.log" 2>&1 &
flow_part_eco_pid=$!
step flow_top make top-ci
wait $flow_lanes4_top_pid
record flow_lanes4_top $?
wait $flow_part_eco_pid
record flow_part_eco $?

# the scaling ECO on the routed top, with the late change's partition
step flow_scale make scale-ci

wait $function_part_pid
record function_part $?
wait $function_top_pid
record function_top $?
wait $function_lanes4_part_pid
record function_lanes4_part $?
wait $function_lanes4_top_pid
record function_lanes4_top $?
wait $function_scale_pid
record function_scale $?
wait $function_lp_part_pid
record function_lp_part $?
wait $function_lp_top_pid
record function_lp_top $?

# own checks
step floorplan_cases make check-floorplan-cases
step scan make scan
step scan_selftest make scan-selftest
step xprop make xprop
step xprop_selftest make xprop-selftest
step sect_buf_probe make probe-sect-buf
step lanes4_floorplan make lanes4-checks-layout
step lanes4_scan make lanes4-scan
step lanes4_xprop make lanes4-xprop
step scale_bench_frozen make scale-bench-frozen
step scale_held_mutant make scale-bench-held-mutant
step scale_cfg_match_unmended make scale-bench-cfg-match-unmended
step lanes4_cfg_match_unmended make lanes4-top-bench-cfg-match-unmended
step lp_floorplan make lp-check-floorplan
step lp_spare_reach make lp-spare-reach
step lp_spare_reach_selftest make lp-spare-reach-selftest
step lp_clock_rules make lp-clock-rules-flow
step lp_clock_rules_selftest make lp-clock-rules-selftest LP_CLOCKS_UNDER_TEST=clocks_flow
step lp_lef_compare make lp-lef-compare
step lp_lef_compare_selftest make lp-lef-compare-selftest
# The respin's edge wiring against the changed top that CI lays out, whose DEF the
# release copies as its final one
step lp_edge_spacing make lp-edge-spacing LP_EDGE_TOP_DEF=build/ulcomb_top_scale/eco/ulcomb_top.def
step lp_edge_spacing_selftest make lp-edge-spacing-selftest LP_EDGE_TOP_DEF=build/ulcomb_top_scale/eco/ulcomb_top.def
step lp_scan make lp-scan
step lp_xprop make lp-xprop

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
exit "$failed"
