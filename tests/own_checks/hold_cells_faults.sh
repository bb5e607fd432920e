#!/usr/bin/env bash
# ============================================================================
# hold_cells_faults.sh : the hold cell count fails on bad layouts
# ============================================================================
#
# Usage: hold_cells_faults.sh FINAL_DEF WORK_DIR, with PYTHON_EXE set

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
final=${1:?final DEF}
work=${2:?work folder}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Runs the check with a limit and compares its exit code and first line
expect() {
    local name=$1 code=$2 line=$3 limit=$4 layout=$5 output status
    output=$("$python" "$root/scripts/check_hold_cells.py" --limit "$limit" "$layout" 2>&1)
    status=$?
    if [ $status -eq "$code" ] && echo "$output" | grep -q "^$line"; then
        passed=$((passed + 1))
        echo "PASS  $name: exit $status, $(echo "$output" | head -1)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $status, expected $code with '$line'"
        echo "$output"
    fi
}

# Small layout: two hold buffers, one of them a delay cell, one more delay
# cell and two other cells
layout() {
    cat > "$work/$1.def" << 'EOF'
VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold2 HB3xp67_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - input7 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - delay_cell HB1xp67_ASAP7_75t_SL
      + PLACED ( 1620 0 ) N ;
    - _1042_ AO32x1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
EOF
    echo "$work/$1.def"
}

# Clean cases
expect at_limit 0 "PASS  hold_cells: 3 hold buffers and delay cells" 3 "$(layout at_limit)"

# Counts above the limit
expect over_limit 1 "FAIL  hold_cells: 3 hold buffers and delay cells .*above the limit of 2" 2 "$(layout over_limit)"
expect final_over_limit 1 "FAIL  hold_cells: .*above the limit of 0" 0 "$final"

# Layouts that cannot be read
expect missing_file 1 "FAIL  hold_cells: no DEF" 1000 "$work/no_such.def"
mkdir -p "$work/folder.def"
expect folder 1 "FAIL  hold_cells: cannot read" 1000 "$work/folder.def"
printf '\xff\xfe\x00COMPONENTS\n' > "$work/binary.def"
expect binary 1 "FAIL  hold_cells: cannot read" 1000 "$work/binary.def"
: > "$work/empty.def"
expect empty 1 "FAIL  hold_cells: no COMPONENTS section" 1000 "$work/empty.def"

layout=$(layout garbled)
sed -i 's/^    - hold2 /    hold2 /' "$layout"
expect garbled 1 "FAIL  hold_cells: cannot read the component" 1000 "$layout"

layout=$(layout short_count)
sed -i 's/^COMPONENTS 5 ;/COMPONENTS 6 ;/' "$layout"
expect short_count 1 "FAIL  hold_cells: .* declares 6 components and lists 5" 1000 "$layout"

layout=$(layout bad_count)
sed -i 's/^COMPONENTS 5 ;/COMPONENTS five ;/' "$layout"
expect bad_count 1 "FAIL  hold_cells: cannot read line 4" 1000 "$layout"

layout=$(layout truncated)
sed -i '/^END COMPONENTS/,$d' "$layout"
expect truncated 1 "FAIL  hold_cells: no END COMPONENTS" 1000 "$layout"

layout=$(layout open_component)
sed -i 's/^    - _1042_ AO32x1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;/    - _1042_ AO32x1_ASAP7_75t_R/' "$layout"
expect open_component 1 "FAIL  hold_cells: component left open" 1000 "$layout"

layout=$(layout no_components)
sed -i 's/^COMPONENTS 5 ;/COMPONENTS 0 ;/; /^    - /d; /^      + /d' "$layout"
expect no_components 1 "FAIL  hold_cells: no components" 1000 "$layout"

echo "hold_cells_faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
