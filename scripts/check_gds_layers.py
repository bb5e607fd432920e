#!/usr/bin/env python3
# ============================================================================
# check_gds_layers.py : no shapes above M7 in a GDS
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FORBIDDEN = ("M8", "M9", "V7", "V8")


def fail(message):
    print(f"FAIL  gds_layers: {message}")
    sys.exit(1)


def layer_numbers(technology):
    """GDS layer number of each base layer name in the layer map of a KLayout technology file."""
    if not Path(technology).is_file():
        fail(f"no technology file {technology}")
    text = Path(technology).read_text()
    entries = []
    for found in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        entries += re.findall(r"'([^']*)'", found)
    if not entries:
        fail(f"no layer map in {technology}")
    numbers = {}
    for entry in entries:
        parts = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not parts:
            fail(f"cannot read the layer map entry '{entry}'")
        numbers.setdefault(parts.group(1).split(".")[0], set()).add(int(parts.group(2)))
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Counts shapes on M8, M9, V7 and V8 in a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    options = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing from this Python")

    numbers = layer_numbers(options.technology)
    missing = [name for name in FORBIDDEN if name not in numbers]
    if missing:
        fail(f"the layer map names no {', '.join(missing)}")
    banned = {number: name for name in FORBIDDEN for number in numbers[name]}

    if not Path(options.gds).is_file():
        fail(f"no GDS {options.gds}")
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        fail(f"cannot read {options.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{options.gds} has {len(tops)} top cells")
    top = tops[0]

    # Every datatype of a banned layer counts, pins and labels too
    counts = {name: 0 for name in FORBIDDEN}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in banned:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                counts[banned[info.layer]] += 1
                shapes.next()

    detail = ", ".join(f"{name} {counts[name]}" for name in FORBIDDEN)
    layers = ", ".join(f"{name} {'/'.join(str(n) for n in sorted(numbers[name]))}" for name in FORBIDDEN)
    if sum(counts.values()):
        print(f"FAIL  gds_layers: shapes above M7 in {Path(options.gds).name} of top {top.name}: {detail} "
              f"(layers {layers})")
        sys.exit(1)
    print(f"PASS  gds_layers: no shapes above M7 in {Path(options.gds).name} of top {top.name}: {detail} "
          f"(layers {layers})")


if __name__ == "__main__":
    main()
