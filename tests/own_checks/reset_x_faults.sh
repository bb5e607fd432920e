#!/usr/bin/env bash
# ============================================================================
# reset_x_faults.sh : the four-state reset check fails on bad RTL
# ============================================================================
#
# Usage: reset_x_faults.sh WORK_DIR RTL_FILES..., with FOUR_STATE_SIM and
#        FLOW_HOME set

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?work folder}
shift
mkdir -p "$work"
work=$(realpath "$work")
passed=0
failed=0

# Copies one RTL file with one edit, runs the check on the changed set and
# looks for the figure in its FAIL line and for one line of the reason
expect() {
    local name=$1 file=$2 from=$3 to=$4 figure=$5 reason=$6 copy output status
    local files=()
    mkdir -p "$work/$name"
    copy=$work/$name/$(basename "$file")
    sed "s/$from/$to/" "$root/$file" > "$copy"
    if cmp -s "$root/$file" "$copy"; then
        failed=$((failed + 1))
        echo "FAIL  $name: the edit did not apply to $file"
        return
    fi
    for rtl in "${rtl_files[@]}"; do
        if [ "$rtl" = "$file" ]; then files+=("$copy"); else files+=("$root/$rtl"); fi
    done
    output=$(bash "$root/scripts/check_reset_x.sh" --work "$work/$name/run" "${files[@]}" 2>&1)
    status=$?
    echo "$output" > "$work/$name.log"
    if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL  reset_x: .* $figure" \
        && echo "$output" | grep -q "$reason"; then
        passed=$((passed + 1))
        echo "PASS  $name: exit $status, $(echo "$output" | grep -m1 "$reason")"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $status, no FAIL line with '$figure' (see $work/$name.log)"
    fi
}

rtl_files=("$@")

# The unchanged RTL passes, so that a check failing on any input is no pass
output=$(bash "$root/scripts/check_reset_x.sh" --work "$work/clean" "${rtl_files[@]/#/$root/}" 2>&1)
status=$?
echo "$output" > "$work/clean.log"
if [ $status -eq 0 ] && echo "$output" | grep -q '^PASS  reset_x: '; then
    passed=$((passed + 1))
    echo "PASS  clean: exit 0, the check passes on the unchanged RTL"
else
    failed=$((failed + 1))
    echo "FAIL  clean: exit $status on the unchanged RTL (see $work/clean.log)"
fi

# A lane's clock gate that the reset does not open (design review R4)
expect lane_gate_without_reset rtl/txfa_lane.sv \
    'assign gate_enable = core_reset | ' 'assign gate_enable = ' \
    '[1-9][0-9]* unknown control outputs' '^reset_x: .* is '

# Synchronizers that never assert their reset
expect reset_never_asserted rtl/reset_sync.sv \
    'assign reset = ~sync_stage;' 'assign reset = 1'"'"'b0;' \
    '[1-9][0-9]* unknown control outputs' '^reset_x: .* is '

# A bridge that sees the ring out of reset two cycles after its own reset,
# and so takes the ring node's power-up request as an access
expect bridge_without_ring_wait rtl/reg_bridge.sv \
    '\.d     (ring_rst_n),' '.d     (1'"'"'b1),' \
    '[1-9][0-9]* results wrong or missing' '^reset_x: read of register 02 answered'

echo "reset_x_faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
