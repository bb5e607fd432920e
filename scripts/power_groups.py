#!/usr/bin/env python3
# ============================================================================
# power_groups.py : workload power summed by cell group
# ============================================================================

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("SRAMs", "registers", "clock tree and gates", "hold buffers", "other buffers", "other logic")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(instance, cell):
    if cell.startswith("fakeram7_"):
        return "SRAMs"
    if cell.startswith(("SDFH", "DFF", "ASYNC_DFF")):
        return "registers"
    if cell.startswith("ICG") or instance.startswith(("clkbuf", "clkload", "sram_clock_buffer")):
        return "clock tree and gates"
    if instance.startswith("hold") or cell.startswith("HB"):
        return "hold buffers"
    if cell.startswith("BUF"):
        return "other buffers"
    return "other logic"


def flavour_of(cell):
    found = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    return FLAVOURS[found[1]] if found else "SRAM"


parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("--limits", default="signoff/txfa.limits.toml", help="file with power.macro_mw")
parser.add_argument("--label", default="", help="column title")
arguments = parser.parse_args()

path = Path(arguments.instances)
if not path.is_file():
    fail(f"{path} not found")

limits = tomllib.loads(Path(arguments.limits).read_text())
macro_mw = limits.get("power", {}).get("macro_mw", {})
if not macro_mw:
    fail(f"{arguments.limits} holds no power.macro_mw")

# Sums in mW
total = {group: 0.0 for group in GROUPS}
internal = {group: 0.0 for group in GROUPS}
counts = {group: 0 for group in GROUPS}
leakage = {}
added = 0.0
rows = 0
with path.open() as handle:
    reader = csv.DictReader(handle, delimiter="\t")
    expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not reader.fieldnames or not expected <= set(reader.fieldnames):
        fail(f"{path} lacks the columns {sorted(expected)}")
    for row in reader:
        try:
            values = [float(row[key]) * 1e3 for key in ("internal_w", "leakage_w", "total_w")]
        except (TypeError, ValueError):
            fail(f"{path}: unreadable line {reader.line_num}")
        rows += 1
        cell = row["cell"]
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) and values[2] == 0.0:
            continue
        group = group_of(row["instance"], cell)
        total[group] += values[2]
        internal[group] += values[0]
        counts[group] += 1
        flavour = flavour_of(cell)
        leakage[flavour] = leakage.get(flavour, 0.0) + values[1]
        if cell in macro_mw:
            added += float(macro_mw[cell])

if rows == 0:
    fail(f"{path} holds no instance")

# Table
label = arguments.label or path.parent.parent.name
print(f"power by group, {label} ({path})")
print(f"{'group':<34} {'cells':>7} {'mW':>8} {'internal':>9}")
print(f"{'SRAM power.macro_mw (limits)':<34} {'':>7} {added:8.2f} {'':>9}")
for group in GROUPS:
    print(f"{group:<34} {counts[group]:7d} {total[group]:8.2f} {internal[group]:9.2f}")
print(f"{'total':<34} {sum(counts.values()):7d} {added + sum(total.values()):8.2f}")
print("leakage by flavour: " + ", ".join(f"{name} {value:.4f} mW" for name, value in sorted(leakage.items())))
