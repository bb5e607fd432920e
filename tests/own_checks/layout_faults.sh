#!/usr/bin/env bash
# ============================================================================
# layout_faults.sh : the layout and GDS layer checks fail on bad layouts
# ============================================================================
#
# Usage: layout_faults.sh GOOD.def|GOOD.odb WORK_DIR, with PNR, TECH_LEF,
#        FLOW_HOME, PYTHON_EXE and CORE_SIZE_REPORT set

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
good=$(realpath "${1:?good layout}")
work=${2:?work folder}
technology=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt
mkdir -p "$work"
work=$(realpath "$work")
passed=0
failed=0

judge() {
    local name=$1 ok=$2 detail=$3
    if [ "$ok" = 1 ]; then
        passed=$((passed + 1))
        echo "PASS  $name: $detail"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: $detail"
    fi
}

# Runs the layout check and keeps its output
layout_check() {
    LAYOUT=$1 $PNR "$root/scripts/check_layout.tcl" > "$2" 2>&1
}

# ----------------------------------------------------------------------------
# The good layout passes
# ----------------------------------------------------------------------------

layout_check "$good" "$work/good.log"
status=$?
judge clean_layout $([ $status -eq 0 ] && ! grep -q '^FAIL' "$work/good.log" && echo 1) \
    "exit $status on $(basename "$good")"

# ----------------------------------------------------------------------------
# Each fault fails its own item and no other
# ----------------------------------------------------------------------------

for entry in slvt:slvt_share m6_straps:m6_straps macros_removed:utilization rows_removed:utilization; do
    fault=${entry%%:*}
    item=${entry#*:}
    bad=$work/$fault.def
    LAYOUT=$good FAULT=$fault BAD_DEF=$bad $PNR "$root/tests/own_checks/layout_faults.tcl" \
        > "$work/$fault.make.log" 2>&1
    if [ ! -f "$bad" ]; then
        judge "$fault" 0 "bad layout not written, see $work/$fault.make.log"
        continue
    fi
    layout_check "$bad" "$work/$fault.log"
    status=$?
    others=$(grep '^FAIL' "$work/$fault.log" | grep -vc "^FAIL  $item:")
    judge "$fault" $([ $status -ne 0 ] && grep -q "^FAIL  $item:" "$work/$fault.log" && [ "$others" -eq 0 ] && echo 1) \
        "exit $status, $(grep -m1 "^FAIL  $item:" "$work/$fault.log" || echo "no FAIL line for $item")"
done

# ----------------------------------------------------------------------------
# Area bound: the good layout against a floorplan report 200 um2 larger
# ----------------------------------------------------------------------------

good_report=$CORE_SIZE_REPORT
awk '/^cells after scan swap/ { printf "cells after scan swap %16.1f um2\n", $5 + 200; next } { print }' \
    "$good_report" > "$work/core_size_over.txt"
CORE_SIZE_REPORT=$work/core_size_over.txt layout_check "$good" "$work/area_over.log"
status=$?
others=$(grep '^FAIL' "$work/area_over.log" | grep -vc "^FAIL  area_bound:")
judge area_over $([ $status -ne 0 ] && grep -q "^FAIL  area_bound:" "$work/area_over.log" && [ "$others" -eq 0 ] && echo 1) \
    "exit $status, $(grep -m1 "^FAIL  area_bound:" "$work/area_over.log" || echo "no FAIL line for area_bound")"
CORE_SIZE_REPORT=$work/missing.txt layout_check "$good" "$work/area_missing.log"
status=$?
judge area_missing $([ $status -ne 0 ] && grep -q "^FAIL  area_bound:" "$work/area_missing.log" && echo 1) \
    "exit $status, $(grep -m1 "^FAIL  area_bound:" "$work/area_missing.log" || echo "no FAIL line for area_bound")"

# ----------------------------------------------------------------------------
# GDS layers
# ----------------------------------------------------------------------------

$PYTHON_EXE "$root/tests/own_checks/make_gds_cases.py" "$technology" "$work/gds" > /dev/null
for entry in clean:0 m8_shape:1 v7_pin:1; do
    name=${entry%%:*}
    code=${entry#*:}
    output=$($PYTHON_EXE "$root/scripts/check_gds_layers.py" --technology "$technology" "$work/gds/$name.gds" 2>&1)
    status=$?
    judge "gds_$name" $([ $status -eq "$code" ] && echo 1) "exit $status, $output"
done

echo "layout_faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
