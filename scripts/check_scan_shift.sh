#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh : scan shift and post-shift reset of a netlist
# ============================================================================
#
# Usage: check_scan_shift.sh --layout DB|DEF [--report STITCH] --work DIR
#        check_scan_shift.sh --netlist FILE.v [--report STITCH] --work DIR
#        PNR must hold the layout tool's command line when --layout is given.

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
layout=""
netlist=""
report=""
work=""
while [ $# -gt 0 ]; do
    case "$1" in
        --layout)  layout=$2;  shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --report)  report=$2;  shift 2 ;;
        --work)    work=$2;    shift 2 ;;
        *) echo "FAIL  scan_shift: unknown argument $1"; exit 2 ;;
    esac
done

fail() {
    echo "FAIL  scan_shift: $*"
    exit 1
}

[ -n "$work" ] || fail "no work folder given"
[ -n "$layout$netlist" ] || fail "no layout or netlist given"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v verilator > /dev/null || fail "Verilator is not on PATH"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if [ -n "$layout" ]; then
    [ -f "$layout" ] || fail "no layout $layout"
    [ -n "${PNR:-}" ] || fail "PNR is not set"
    netlist=$work/netlist.v
    LAYOUT=$(realpath "$layout") NETLIST_OUT=$netlist $PNR "$root/scripts/write_netlist.tcl" \
        > "$work/write_netlist.log" 2>&1 || fail "netlist not written from $layout, see $work/write_netlist.log"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# ----------------------------------------------------------------------------
# Cell models and chains
# ----------------------------------------------------------------------------

python3 "$root/scripts/liberty_models.py" --platform "$FLOW_HOME/platforms/asap7" --netlist "$netlist" \
    --skip fakeram7_2048x39 --skip fakeram7_128x64 -o "$work/cells.sv" > "$work/models.log" 2>&1 \
    || fail "cell models not written, see $work/models.log"

# Reset synchronizers preloaded as released, and every null filler past its
# last tone, so that no clock-gate enable is high when the reset arrives
chain_args=(--netlist "$netlist" --platform "$FLOW_HOME/platforms/asap7"
            --ones 'reset_sync\.(meta|sync)_stage' --ones 'u_null_filler\.tone\[11\]'
            --package "$work/scan_chains_pkg.sv" --binds "$work/scan_binds.sv")
[ -n "$report" ] && chain_args+=(--report "$report")
chains=$(python3 "$root/scripts/scan_chains.py" "${chain_args[@]}" 2>&1)
status=$?
echo "$chains" > "$work/chains.log"
if [ $status -ne 0 ]; then
    echo "$chains" | grep -q '^FAIL' && { echo "$chains" | grep '^FAIL'; exit 1; }
    fail "chains not traced, see $work/chains.log"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

files=("$work/cells.sv" "$root/sim/fakeram7_2048x39.sv" "$root/sim/fakeram7_128x64.sv" "$netlist"
       "$root/tb/scan/scan_watch_pkg.sv" "$work/scan_chains_pkg.sv" "$root/tb/scan/scan_gate_watch.sv"
       "$work/scan_binds.sv" "$root/tb/scan/scan_shift_tb.sv")
rm -rf "$work/obj"
TMPDIR=/tmp verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique -j 4 --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift "${files[@]}" \
    > "$work/build.log" 2>&1 || fail "testbench not built, see $work/build.log"

# Flops start from random values, so nothing rests on a reset before the shift
timeout 600 "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 > "$work/run.log" 2>&1
status=$?
grep '^scan_shift' "$work/run.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS$' "$work/run.log"; then
    fail "$(grep '^SCAN SHIFT' "$work/run.log" || echo "no verdict, exit $status"); log in $work/run.log"
fi
echo "PASS  scan_shift: ${chains#scan_chains: }; walking one and alternating shifted through every chain; every clock gate shut until reset and open on each of its edges"
