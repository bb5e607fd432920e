#!/usr/bin/env bash
# ============================================================================
# bench_figures_faults.sh : the bench figure check fails on bad logs
# ============================================================================

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
passed=0
failed=0

# Runs the check on a log and compares its exit code and FAIL line
expect() {
    local name=$1 code=$2 line=$3 log=$4 output status
    output=$(tclsh "$root/scripts/check_bench_figures.tcl" "$log" 2>&1)
    status=$?
    if [ $status -eq "$code" ] && { [ -z "$line" ] || echo "$output" | grep -q "^$line"; }; then
        passed=$((passed + 1))
        echo "PASS  $name: exit $status, $(echo "$output" | grep -m1 "${line:-^PASS}")"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $status, expected $code with '$line'"
        echo "$output"
    fi
}

expect clean_log       0 ""                                  "$cases/bench_figures_pass.log"
expect slow_fill       1 "FAIL  fill_cycles: 2713"           "$cases/bench_figures_slow.log"
expect slow_read       1 "FAIL  read_latency: 6"             "$cases/bench_figures_slow.log"
expect missing_figure  1 "FAIL  read_latency: no FIGURE"     "$cases/bench_figures_missing.log"
expect garbled_figure  1 "FAIL  bench_figures: cannot read"  "$cases/bench_figures_garbled.log"
expect early_overrun   1 "FAIL  fill_cycles: 2650"           "$cases/bench_figures_repeated.log"
expect missing_log     1 "FAIL  bench_figures: no bench log" "$cases/no_such.log"

echo "bench_figures_faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
