#!/usr/bin/env python3
# ============================================================================
# check_hold_cells.py : hold buffers and delay cells in a DEF
# ============================================================================

import argparse
import fnmatch
import sys
from collections import Counter
from pathlib import Path

HOLD_PREFIX = "hold"
DELAY_CELLS = ("HB*",)


def fail(message):
    print(f"FAIL  hold_cells: {message}")
    sys.exit(1)


def components(path):
    """Instance and cell of every component, checked against the count that the section declares."""
    try:
        text = Path(path).read_text()
    except FileNotFoundError:
        fail(f"no DEF {path}")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    declared = None
    statement = []
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if declared is None:
            if words[:1] == ["COMPONENTS"]:
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    fail(f"cannot read line {number} of {path}: {line.strip()}")
                declared = int(words[1])
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            if statement:
                fail(f"component left open at the end of the section in {path}: {' '.join(statement)}")
            break
        for word in words:
            statement.append(word)
            if word != ";":
                continue
            if len(statement) < 4 or statement[0] != "-":
                fail(f"cannot read the component ending on line {number} of {path}: {' '.join(statement)}")
            found.append((statement[1], statement[2]))
            statement = []
    else:
        if declared is None:
            fail(f"no COMPONENTS section in {path}")
        fail(f"no END COMPONENTS in {path}")

    if len(found) != declared:
        fail(f"{path} declares {declared} components and lists {len(found)}")
    if not found:
        fail(f"no components in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Counts hold buffers and delay cells in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=int, required=True, help="most hold buffers and delay cells together")
    parser.add_argument("--delay-cell", action="append", help="cell name pattern of a delay cell (default HB*)")
    options = parser.parse_args()
    patterns = options.delay_cell or DELAY_CELLS

    # An instance that is both a hold buffer and a delay cell counts once
    counted = Counter()
    named = 0
    delay = 0
    for name, cell in components(options.def_file):
        is_hold = name.startswith(HOLD_PREFIX)
        is_delay = any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)
        named += is_hold
        delay += is_delay
        if is_hold or is_delay:
            counted[cell] += 1

    total = sum(counted.values())
    cells = ", ".join(f"{cell} {count}" for cell, count in sorted(counted.items())) or "none"
    summary = (f"{total} hold buffers and delay cells in {Path(options.def_file).name} "
               f"({named} named {HOLD_PREFIX}*, {delay} delay cells; {cells})")
    if total > options.limit:
        print(f"FAIL  hold_cells: {summary}, above the limit of {options.limit}")
        sys.exit(1)
    print(f"PASS  hold_cells: {summary}, limit {options.limit}")


if __name__ == "__main__":
    main()
