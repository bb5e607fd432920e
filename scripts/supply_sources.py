#!/usr/bin/env python3
# ============================================================================
# supply_sources.py : sign-off supply landings on the M7 straps
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


def fail(message):
    print(f"supply_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_straps(def_path, layer):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{def_path} has no units, die area or special nets")
    scale = int(units[1])

    # Vertical stripes of each supply net, as x and y range in um
    straps, net = {name: [] for name in NETS}, None
    stripe = re.compile(rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for line in section[1].splitlines():
        if start := re.match(r"\s*- (\S+)", line):
            net = start[1]
        if net not in straps or not (found := stripe.search(line)):
            continue
        x0, y0 = int(found[1]), int(found[2])
        x1 = x0 if found[3] == "*" else int(found[3])
        y1 = y0 if found[4] == "*" else int(found[4])
        if x0 == x1:
            straps[net].append((x0 / scale, min(y0, y1) / scale, max(y0, y1) / scale))
    return straps, (int(die[2]) / scale, int(die[4]) / scale)


def landing_rows(straps, die, landings, layer):
    # Both die edges, where a parent strap abuts, and the landings between them
    bottom, top = die
    pitch = (top - bottom) / (landings + 1)
    heights = [round(bottom + index * pitch, 3) for index in range(landings + 2)]
    rows = {}
    for net, found in straps.items():
        if not found:
            fail(f"{net} has no vertical stripe on {layer}")
        if short := [x for x, low, high in found if low > bottom or high < top]:
            fail(f"{net} straps at x = {', '.join(f'{x:g}' for x in short)} um do not reach both die edges")
        rows[net] = [[[layer, x, y] for y in heights] for x in sorted({x for x, _, _ in found})]
    return rows, pitch


def write_toml(rows, pitch, landings, layer, source, out):
    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {Path(out).name} : supply landings for the IR drop check",
        rule,
        "",
        f"# Written by scripts/supply_sources.py from {source}. Every {layer}",
        f"# strap is fed at both die edges and at {landings} points between them,",
        f"# {pitch:.3f} um apart (Yarra-TXFA integration notes, section 2.4).",
        "[power]",
    ]
    for net, straps in rows.items():
        lines.append(f"sources.{net} = [")
        for points in straps:
            lines.append("    " + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points) + ",")
        lines.append("]")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes [power] sources for landings along the supply straps.")
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("--landings", type=int, default=6, help="landings between the two strap ends")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--out", default="-", help="TOML file to write, - for standard output")
    args = parser.parse_args()

    straps, die = read_straps(args.def_file, args.layer)
    rows, pitch = landing_rows(straps, die, args.landings, args.layer)
    write_toml(rows, pitch, args.landings, args.layer, args.def_file, "/dev/stdout" if args.out == "-" else args.out)
    counts = ", ".join(f"{net} {len(straps)} straps" for net, straps in rows.items())
    print(f"supply_sources: {counts}, {args.landings + 2} points each, pitch {pitch:.3f} um", file=sys.stderr)


if __name__ == "__main__":
    main()
