#!/usr/bin/env python3
# ============================================================================
# make_gds_cases.py : small GDS files with and without shapes above M7
# ============================================================================

import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_gds_layers import layer_numbers  # noqa: E402

technology, folder = sys.argv[1], Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
numbers = {name: min(values) for name, values in layer_numbers(technology).items()}


def write(name, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("txfa_case")
    child = layout.create_cell("strap_cell")
    for layer in ("M1", "M6", "M7"):
        child.shapes(layout.layer(numbers[layer], 0)).insert(db.Box(0, 0, 2000, 544))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(0, 0))))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(0, 10000))))

    # The banned shape sits in the child, so only a hierarchical count finds it
    for layer, datatype in extra:
        child.shapes(layout.layer(numbers[layer], datatype)).insert(db.Box(0, 0, 1600, 1600))
    layout.write(str(folder / f"{name}.gds"))


write("clean", [])
write("m8_shape", [("M8", 0)])
write("v7_pin", [("V7", 251)])
print(f"make_gds_cases: clean.gds, m8_shape.gds and v7_pin.gds in {folder}")
