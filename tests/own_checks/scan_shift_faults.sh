#!/usr/bin/env bash
# ============================================================================
# scan_shift_faults.sh : the scan shift check fails on bad netlists
# ============================================================================
#
# Usage: scan_shift_faults.sh NETLIST.v STITCH_REPORT WORK_DIR, with
#        FLOW_HOME set; the netlist is one that passes the check

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "${1:?netlist}")
report=$(realpath "${2:?stitch report}")
work=${3:?work folder}
mkdir -p "$work"
work=$(realpath "$work")
passed=0
failed=0

python3 "$root/tests/own_checks/scan_netlist_faults.py" "$netlist" "$report" "$work/cases"

# Runs the check on one case and looks for its FAIL line
expect() {
    local name=$1 line=$2 output status
    shift 2
    output=$(bash "$root/scripts/check_scan_shift.sh" --work "$work/$name" "$@" 2>&1)
    status=$?
    echo "$output" > "$work/$name.log"
    if [ $status -ne 0 ] && echo "$output" | grep -q "$line"; then
        passed=$((passed + 1))
        echo "PASS  $name: exit $status, $(echo "$output" | grep -m1 "$line")"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $status, no line matching '$line' (see $work/$name.log)"
    fi
}

expect report_long "^FAIL  scan_chains: chain lengths" --netlist "$netlist" --report "$work/cases/report_long.txt"
expect se_tied_low "walking_one chain [0-9]* ([0-9]* flops): [0-9]* wrong bits" \
    --netlist "$work/cases/se_tied_low.v" --report "$report"
expect gate_shut   "clock gates closed during reset" --netlist "$work/cases/gate_shut.v" --report "$report"
expect spare_unchained "^FAIL  scan_chains: 1 spare flops in no chain" \
    --netlist "$work/cases/spare_unchained.v" --report "$report"

echo "scan_shift_faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
