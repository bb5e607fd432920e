#!/usr/bin/env bash
# ============================================================================
# bench_figures_faults.sh : the bench figure check fails on bad logs
# ============================================================================

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
clean=$root/tests/cases/bench_figures
runs=(test=workload test=ppdu test=malformed test=random,seed=1)
work=$(mktemp -d "${TMPDIR:-/tmp}/bench_figures.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Copies the clean folder to a case folder, whose logs the fault then edits
case_folder() {
    rm -rf "$work/$1"
    cp -r "$clean" "$work/$1"
    echo "$work/$1"
}

# Runs the check on a folder and compares its exit code and FAIL line
expect() {
    local name=$1 code=$2 line=$3 folder=$4 output status
    shift 4
    output=$(tclsh "$root/scripts/check_bench_figures.tcl" "$folder" "$@" 2>&1)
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

expect clean_logs 0 "" "$clean" "${runs[@]}"

folder=$(case_folder slow_fill)
sed -i 's/^FIGURE fill_cycles 2565$/FIGURE fill_cycles 2713/' "$folder/run.test=ppdu.log"
expect slow_fill 1 "FAIL  fill_cycles: 2713" "$folder" "${runs[@]}"

folder=$(case_folder slow_read)
sed -i 's/^FIGURE read_latency 4$/FIGURE read_latency 6/' "$folder/run.test=workload.log"
expect slow_read 1 "FAIL  read_latency: 6" "$folder" "${runs[@]}"

folder=$(case_folder early_overrun)
sed -i 's/^FIGURE fill_cycles 2565$/FIGURE fill_cycles 2650\nFIGURE fill_cycles 2565/' "$folder/run.test=ppdu.log"
expect early_overrun 1 "FAIL  fill_cycles: 2650" "$folder" "${runs[@]}"

folder=$(case_folder other_run)
sed -i 's/^BENCH PASS$/FIGURE fill_cycles 2604\nBENCH PASS/' "$folder/run.test=random,seed=1.log"
expect other_run 1 "FAIL  fill_cycles: 2604" "$folder" "${runs[@]}"

folder=$(case_folder missing_figure)
sed -i '/^FIGURE read_latency/d' "$folder/run.test=ppdu.log"
expect missing_figure 1 "FAIL  read_latency: no FIGURE read_latency line in run.test=ppdu.log" \
    "$folder" "${runs[@]}"

folder=$(case_folder garbled_figure)
sed -i 's/^FIGURE read_latency 4$/FIGURE read_latency four/' "$folder/run.test=workload.log"
expect garbled_figure 1 "FAIL  bench_figures: cannot read" "$folder" "${runs[@]}"

folder=$(case_folder unfinished_run)
sed -i '/^BENCH PASS$/d' "$folder/run.test=malformed.log"
expect unfinished_run 1 "FAIL  bench_figures: no BENCH PASS" "$folder" "${runs[@]}"

folder=$(case_folder missing_log)
rm "$folder/run.test=random,seed=1.log"
expect missing_log 1 "FAIL  bench_figures: no log of run test=random,seed=1" "$folder" "${runs[@]}"

folder=$(case_folder missing_figure_run)
rm "$folder/run.test=ppdu.log"
expect missing_figure_run 1 "FAIL  bench_figures: no log of run test=ppdu" "$folder" test=workload

expect missing_folder 1 "FAIL  bench_figures: no bench folder" "$work/no_such" "${runs[@]}"
expect no_runs 1 "FAIL  bench_figures: usage" "$clean"

echo "bench_figures_faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
