#!/usr/bin/env bash
# CI sequence: the function checks run beside the partition's flow, then the top's
# flow and the project's own checks. Every step runs; the exit status is the count
# of failed steps.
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

# function checks beside the partition flow
make function-part SIGNOFF_JOBS=2 > "$log_dir/function_part.log" 2>&1 &
function_part_pid=$!
make function-top SIGNOFF_JOBS=2 > "$log_dir/function_top.log" 2>&1 &
function_top_pid=$!

step flow_part make part-ci
step flow_top make top-ci

wait $function_part_pid
record function_part $?
wait $function_top_pid
record function_top $?

# own checks
step floorplan_cases make check-floorplan-cases
step scan make scan
step scan_selftest make scan-selftest
step xprop make xprop
step xprop_selftest make xprop-selftest
step sect_buf_probe make probe-sect-buf

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
exit "$failed"
