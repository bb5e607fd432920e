#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh : four-state reset of the RTL from unknown state
# ============================================================================
#
# Usage: check_reset_x.sh --work DIR RTL_FILES...
#        FOUR_STATE_SIM must hold the four-state simulator's command line,
#        which takes -f FILE, --top NAME and plusargs.

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=""
if [ "${1:-}" = "--work" ]; then
    work=$2
    shift 2
fi

fail() {
    echo "FAIL  reset_x: $*"
    exit 1
}

[ -n "$work" ] || fail "no work folder given"
[ $# -gt 0 ] || fail "no RTL files given"
[ -n "${FOUR_STATE_SIM:-}" ] || fail "FOUR_STATE_SIM is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$@"; do
    [ -f "$file" ] || fail "no RTL file $file"
done
mkdir -p "$work"

# A clock gate whose latched enable is unknown passes no clock, so only a
# reset that opens the gate by itself clears the registers behind it
python3 "$root/scripts/liberty_models.py" --platform "$FLOW_HOME/platforms/asap7" \
    --cell ICGx1_ASAP7_75t_L --gate-shut-on-unknown -o "$work/cells.sv" > "$work/models.log" 2>&1 \
    || fail "clock-gate model not written, see $work/models.log"

printf '%s\n' "$work/cells.sv" "$root/sim/fakeram7_2048x39.sv" "$root/sim/fakeram7_128x64.sv" "$@" \
    "$root/tests/reset/reset_x_tb.sv" > "$work/files.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

starts=(prompt_release core_first_late_clock ring_first_late_clock core_first_late_reset ring_first_late_reset)
power_up_starts=(core_first_late_reset core_first_late_clock ring_first_late_reset ring_first_late_clock)
power_up_requests=(control late_stop status scratch)

runs=("${starts[@]}")
for start in "${power_up_starts[@]}"; do
    for request in "${power_up_requests[@]}"; do
        runs+=("$start/$request")
    done
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The whole check keeps one time budget, shared by its runs
budget=600
deadline=$((SECONDS + budget))
unknown=0
wrong=0
failed=()
for run in "${runs[@]}"; do
    start=${run%%/*}
    plusargs=("+start=$start")
    name=$start
    if [ "$run" != "$start" ]; then
        plusargs+=("+power_up=${run#*/}")
        name="$start, power-up request ${run#*/}"
    fi
    log=$work/${run//\//_}.log
    left=$((deadline - SECONDS))
    if [ $left -le 0 ]; then
        failed+=("$run")
        echo "reset_x: $name: not run, the $budget s budget is spent"
        continue
    fi
    timeout $left $FOUR_STATE_SIM -f "$work/files.f" --top reset_x_tb "${plusargs[@]}" > "$log" 2>&1
    status=$?
    line=$(grep -x "reset_x: $name: [0-9]* core and [0-9]* ring cycles read after reset, [0-9]* unknown control outputs, [0-9]* results wrong or missing" "$log")
    if [ -n "$line" ]; then
        counts=($(echo "$line" | grep -o '[0-9]* unknown control outputs, [0-9]* results' | grep -o '[0-9]*'))
        unknown=$((unknown + counts[0]))
        wrong=$((wrong + counts[1]))
    fi
    if [ $status -eq 0 ] && [ -n "$line" ] && grep -qx 'RESET X PASS' "$log"; then
        echo "$line"
        continue
    fi
    failed+=("$run")
    grep '^reset_x' "$log"
    if [ $status -eq 124 ]; then
        echo "reset_x: $name: timed out, log in $log"
    elif [ -z "$line" ]; then
        echo "reset_x: $name: no verdict, exit $status, log in $log"
    fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

figures="$unknown unknown control outputs, $wrong results wrong or missing"
if [ ${#failed[@]} -gt 0 ]; then
    fail "${#failed[@]} of ${#runs[@]} runs failed (${failed[*]}), $figures; logs in $work"
fi
echo "PASS  reset_x: ${#starts[@]} starts from unknown state (${starts[*]}) and" \
    "${#power_up_requests[@]} power-up requests of the ring node (${power_up_requests[*]}) on" \
    "${#power_up_starts[@]} starts, $figures" \
    "(enc_ready, desc_ready, ring_out_valid, map_rsp_valid, map_sym_ready, scan_out;" \
    "CONTROL, STATUS, SCRATCH and SYMBOLS over the ring)"
