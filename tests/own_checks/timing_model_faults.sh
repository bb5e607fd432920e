#!/usr/bin/env bash
# ============================================================================
# timing_model_faults.sh : the timing model check fails on a mixed model
# ============================================================================
#
# Usage: timing_model_faults.sh HANDOFF_DIR LAYOUT.odb LAYOUT.spef WORK_DIR,
#        with PNR, STA and FLOW_HOME set

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=$(realpath "${1:?hand-off folder}")
layout=$(realpath "${2:?layout database}")
spef=$(realpath "${3:?layout parasitics}")
work=${4:?work folder}
mkdir -p "$work"
work=$(realpath "$work")
bad=$work/txfa_FF_two_corners.lib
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

# Runs one side of the check at FF on a model, then the comparison, and
# keeps the comparison's output
check_model() {
    local model=$1 log=$2
    MODEL_SIDE=model MODEL_CORNER=FF MODEL_WORK=$work MODEL_LIBERTY=$model HANDOFF_DIR=$handoff \
        $STA "$root/scripts/check_timing_model.tcl" > "$log.model" 2>&1
    MODEL_SIDE=compare MODEL_CORNER=FF MODEL_WORK=$work MODEL_LIBERTY=$model HANDOFF_DIR=$handoff \
        tclsh "$root/scripts/check_timing_model.tcl" > "$log" 2>&1
}

# ----------------------------------------------------------------------------
# Flat timing, shared by both cases
# ----------------------------------------------------------------------------

MODEL_SIDE=flat MODEL_CORNER=FF MODEL_WORK=$work HANDOFF_DIR=$handoff \
    $STA "$root/scripts/check_timing_model.tcl" > "$work/flat.log" 2>&1
if [ ! -s "$work/flat_FF.txt" ]; then
    judge flat_timing 0 "no flat figures, see $work/flat.log"
    echo "timing_model_faults: $passed passed, $failed failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# The hand-off model passes
# ----------------------------------------------------------------------------

check_model "$handoff/txfa_FF.lib" "$work/good.log"
status=$?
judge clean_model $([ $status -eq 0 ] && grep -q '^PASS  timing_model:' "$work/good.log" && echo 1) \
    "exit $status, $(grep -m1 -E '^(PASS|FAIL)' "$work/good.log")"

# ----------------------------------------------------------------------------
# A fast model written with the slow views loaded fails
# ----------------------------------------------------------------------------

rm -f "$bad"
LAYOUT=$layout SPEF=$spef CONSTRAINTS=$handoff/work/FF/txfa_fast_func.sdc BAD_MODEL=$bad \
    $PNR "$root/tests/own_checks/timing_model_two_corners.tcl" > "$work/two_corners.log" 2>&1
if [ ! -s "$bad" ]; then
    judge two_corners 0 "bad model not written, see $work/two_corners.log"
else
    check_model "$bad" "$work/two_corners_check.log"
    status=$?
    result=$work/two_corners_check.log
    judge two_corners $([ $status -eq 1 ] && grep -q '^FAIL  timing_model:' "$result" && echo 1) \
        "exit $status, $(grep -m1 -E '^(PASS|FAIL)' "$result")"
    grep '^timing_model: FF output' "$result"
fi

echo "timing_model_faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
