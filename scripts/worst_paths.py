#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst setup and hold path of each mode and corner of a
#                  sign-off run, from its timing reports
# ============================================================================
#
# Usage: worst_paths.py build/signoff/NAME [...]
#
# Reads timing/MODE/CORNER/setup.rpt and hold.rpt under each run folder and
# prints one row for each run, mode, corner and check: the worst slack of
# the report, its start and end point, and its path group. A report that is
# missing, or holds no slack line, stops the script with exit 1, so that no
# row is left out in silence. The rows of runs/release_3_0.rst, section 5,
# were printed by it.

import pathlib
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_GROUP = re.compile(r"^Path Group: (.+)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def worst_path(report):
    """The path of least slack in one report: slack in ps, start, end, group."""
    worst = None
    start = end = group = None
    paths = 0
    for line in report.read_text().splitlines():
        if match := PATH_START.match(line):
            start, end, group = match.group(1), None, None
        elif match := PATH_END.match(line):
            end = match.group(1)
        elif match := PATH_GROUP.match(line):
            group = match.group(1)
        elif match := SLACK.match(line):
            paths += 1
            if None in (start, end, group):
                raise ValueError(f"{report}: slack line without start, end or group")
            slack = float(match.group(1)) * 1000.0
            if worst is None or slack < worst[0]:
                worst = (slack, start, end, group)
    if worst is None:
        raise ValueError(f"{report}: no slack line")
    return worst, paths


def main(folders):
    if not folders:
        print("usage: worst_paths.py build/signoff/NAME [...]", file=sys.stderr)
        return 2
    print(f"{'run':<10} {'mode':<6} {'corner':<6} {'check':<6} {'slack ps':>9}  "
          f"{'group':<12} start -> end")
    for folder in map(pathlib.Path, folders):
        modes = sorted(path for path in (folder / "timing").glob("*") if path.is_dir())
        if not modes:
            print(f"worst_paths: no timing/MODE folder in {folder}", file=sys.stderr)
            return 1
        for mode in modes:
            for corner in ("SS", "TT", "FF"):
                for check in ("setup", "hold"):
                    report = mode / corner / f"{check}.rpt"
                    if not report.exists():
                        print(f"worst_paths: {report} is missing", file=sys.stderr)
                        return 1
                    try:
                        (slack, start, end, group), _ = worst_path(report)
                    except ValueError as error:
                        print(f"worst_paths: {error}", file=sys.stderr)
                        return 1
                    print(f"{folder.name:<10} {mode.name:<6} {corner:<6} {check:<6} {slack:9.1f}  "
                          f"{group:<12} {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
