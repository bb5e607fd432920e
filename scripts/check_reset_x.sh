#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh : four-state reset of the RTL from unknown state
# ============================================================================
#
# Usage: check_reset_x.sh --work DIR RTL_FILES...
#        FOUR_STATE_SIM must hold the four-state simulator's command line,
#        which takes -f FILE and --top NAME.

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
timeout 600 $FOUR_STATE_SIM -f "$work/files.f" --top reset_x_tb > "$work/run.log" 2>&1
status=$?
grep '^reset_x' "$work/run.log"
summary=$(grep -o '[0-9]* core and [0-9]* ring cycles read after reset, [0-9]* unknown control outputs' "$work/run.log")
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS$' "$work/run.log"; then
    fail "${summary:-no verdict, exit $status}; log in $work/run.log"
fi
echo "PASS  reset_x: $summary (enc_ready, desc_ready, ring_out_valid, map_rsp_valid, map_sym_ready, scan_out)"
