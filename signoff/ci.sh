#!/usr/bin/env bash
# CI sequence: the function checks of release 1.0, the derivative and per-layer scaling
# run beside the partition flows of both designs, which run side by side, then both
# tops side by side with the late change's partition ECO, then the scaling ECO on the
# routed top, and the project's own checks. Every step runs; the exit status is the
# count of failed steps.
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

# both partitions side by side, then both tops
make lanes4-part-ci > "$log_dir/flow_lanes4_part.log" 2>&1 &
flow_lanes4_part_pid=$!
step flow_part make part-ci
wait $flow_lanes4_part_pid
record flow_lanes4_part $?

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

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
exit "$failed"
