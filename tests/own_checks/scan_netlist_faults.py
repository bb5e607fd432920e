#!/usr/bin/env python3
# ============================================================================
# scan_netlist_faults.py : netlists and reports with one scan fault each
# ============================================================================

import re
import sys
from pathlib import Path

netlist, report, folder = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
folder.mkdir(parents=True, exist_ok=True)
text = netlist.read_text()

# One scan flop midway through the netlist loses its scan enable
flops = list(re.finditer(r"^ SDFH\w+ (\\\S+|\S+)\s+\((.*?)\);", text, re.M | re.S))
flop = flops[len(flops) // 2]
body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2))
(folder / "se_tied_low.v").write_text(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"se_tied_low.v: SE of {flop.group(1)} tied low")

# One spare flop leaves its chain: its scan input is tied low and the loads
# of its output take the net that fed it
spare = next(match for match in flops if match.group(1).startswith("spare_"))
scan_input = re.search(r"\.SI\(([^)]*)\)", spare.group(2)).group(1)
output = re.search(r"\.QN\(([^)]*)\)", spare.group(2)).group(1)
body = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", spare.group(2))
bypassed = text[:spare.start(2)] + body.replace(f"({output})", "(SPARE_OUTPUT)") + text[spare.end(2):]
bypassed = bypassed.replace(f"({output})", f"({scan_input})").replace("(SPARE_OUTPUT)", f"({output})")
(folder / "spare_unchained.v").write_text(bypassed)
print(f"spare_unchained.v: {spare.group(1)} taken out of its chain")

# One clock gate's enable is tied low, so the reset cannot open it
gate = re.search(r"^ ICG\w+ (\\\S+|\S+)\s+\((.*?)\);", text, re.M | re.S)
body = re.sub(r"\.ENA\([^)]*\)", ".ENA(1'b0)", gate.group(2))
(folder / "gate_shut.v").write_text(text[:gate.start(2)] + body + text[gate.end(2):])
print(f"gate_shut.v: ENA of {gate.group(1)} tied low")

# The stitch report claims one flop more on the first chain
lines = report.read_text().splitlines()
fields = lines[1].split()
lines[1] = lines[1].replace(f" {fields[2]} ", f" {int(fields[2]) + 1} ", 1)
(folder / "report_long.txt").write_text("\n".join(lines) + "\n")
print(f"report_long.txt: chain 0 given {int(fields[2]) + 1} flops")
