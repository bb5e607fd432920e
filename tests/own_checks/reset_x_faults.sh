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

# Copies one RTL file with one edit and runs the check on the changed set
expect() {
    local name=$1 file=$2 from=$3 to=$4 copy output status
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
    if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL  reset_x: .* [1-9][0-9]* unknown control outputs"; then
        passed=$((passed + 1))
        echo "PASS  $name: exit $status, $(echo "$output" | grep -m1 '^reset_x: .* is ')"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $status, no unknown output reported"
        echo "$output"
    fi
}

rtl_files=("$@")

# A lane's clock gate that the reset does not open (design review R4)
expect lane_gate_without_reset rtl/txfa_lane.sv \
    'assign gate_enable = core_reset | ' 'assign gate_enable = '

# Synchronizers that never assert their reset
expect reset_never_asserted rtl/reset_sync.sv \
    'assign reset = ~sync_stage;' 'assign reset = 1'"'"'b0;'

echo "reset_x_faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
