# ============================================================================
# merge_gds.py : routed DEF and cell layouts merged into one GDS
# ============================================================================
#
# Run as: klayout -zz -r flow/merge_gds.py -rd tech=LYT -rd lefs="A B" \
#         -rd routed_def=DEF -rd cells="GDS ..." -rd top=NAME -rd out=GDS

import re
import sys

import pya

DRAWN, PIN = 0, 251
METALS = [19, 20, 30, 40, 50, 60, 70]
ABOVE_STACK = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
BLACK_BOXES = re.compile(r"fakeram")

# Reader settings from the platform, with every LEF given by its full path
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed_def, options)
top_cell = layout.cell(top)

# Cells come from their own GDS, vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# The DEF reader puts port shapes on the pin datatype only
for number in METALS:
    pins = layout.find_layer(number, PIN)
    if pins is not None:
        top_cell.shapes(layout.layer(number, DRAWN)).insert(
            pya.Region(top_cell.shapes(pins)))

# Only the design's tree is written
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

errors = []
for cell in merged.each_cell():
    if cell.is_empty() and not BLACK_BOXES.search(cell.name):
        errors.append(f"cell {cell.name} has no layout")
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.layer in ABOVE_STACK:
        count = sum(1 for _ in merged.top_cell().begin_shapes_rec(index).each())
        if count:
            errors.append(f"{count} shapes on {ABOVE_STACK[info.layer]} ({info.layer}/{info.datatype})")

for error in errors:
    print(f"merge_gds: {error}")
if errors:
    sys.exit(1)

merged.write(out)
empty = sorted({cell.name for cell in merged.each_cell() if cell.is_empty()})
print(f"merge_gds: {out} written; black boxes: {', '.join(empty) or 'none'}")
