# ============================================================================
# splice.py : ECO wiring of changed nets into the released DEF
# ============================================================================
#
# Run as: python3 eco/splice.py START_DEF SCRATCH_DEF CHANGED_NETS OUT_DEF
#
# START_DEF is the released layout, SCRATCH_DEF the routing stage's output,
# CHANGED_NETS one net name a line. OUT_DEF is START_DEF with the changed
# nets' entries taken from SCRATCH_DEF, new nets appended to NETS and the
# count raised; every other byte is copied.

import hashlib
import os
import re
import sys
import time

WIRE_LAYERS = {"M2", "M3", "M4", "M5"}
CUT_LAYERS = {"V1", "V2", "V3", "V4"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Technology LEF vias are named after the metals they join
LEF_VIA = re.compile(r"^VIA(\d)(\d)$")
METAL = re.compile(r"^M(\d+)$")


class SpliceError(Exception):
    pass


def entries(path, section, stop=None):
    """Name and lines of each entry of a DEF section"""
    header = section.encode() + b" "
    inside = False
    lines = []
    with open(path, "rb") as handle:
        for line in handle:
            if not inside:
                if line.startswith(header):
                    inside = True
                elif stop and line.startswith(stop):
                    return
                continue
            if line.startswith(b"END " + section.encode()):
                return
            if not lines and not line.lstrip().startswith(b"- "):
                raise SpliceError(f"{path}: unexpected line in {section}: {line[:80]!r}")
            lines.append(line)
            if line.rstrip().endswith(b";"):
                yield lines[0].split()[1].decode("latin-1"), lines
                lines = []
    raise SpliceError(f"{path}: no END {section}")


def connections(tokens):
    """Sorted (instance, pin) pairs of a net entry, and its other tokens"""
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    return sorted(pins), tokens[index:]


def digest(pins):
    return hashlib.sha1("\n".join(" ".join(pin) for pin in pins).encode()).digest()


def units(path):
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith(b"COMPONENTS"):
                break
    raise SpliceError(f"{path}: no UNITS DISTANCE MICRONS")


def via_table(path):
    """DEF's own vias: bottom metal, cut, top metal and definition"""
    table = {}
    for name, lines in entries(path, "VIAS", stop=b"COMPONENTS"):
        tokens = b" ".join(lines).decode("latin-1").split()
        layers = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                layers.add(tokens[index + 1])
        metals = sorted((layer for layer in layers if METAL.match(layer)),
                        key=lambda layer: int(layer[1:]))
        cuts = sorted(layer for layer in layers if not METAL.match(layer))
        if len(metals) != 2 or len(cuts) != 1:
            raise SpliceError(f"via {name}: layers {sorted(layers)} are not two metals and a cut")
        table[name] = (metals[0], cuts[0], metals[1], " ".join(tokens))
    return table


def via_layers(name, table):
    if name in table:
        return table[name][:3]
    match = LEF_VIA.match(name)
    if not match:
        raise SpliceError(f"via {name} is neither in the DEF's VIAS nor named VIAnm")
    low, high = sorted(int(digit) for digit in match.groups())
    return f"M{low}", f"V{low}", f"M{high}"


def wiring(name, rest, table):
    """Wire and cut layers, vias and centre-line length in DEF units"""
    wires, cuts, vias = set(), set(), set()
    length = 0
    index = 0
    routed = False
    while index < len(rest):
        if rest[index] == "+" and rest[index + 1] in ROUTING_KEYWORDS:
            routed = True
            index += 2
            layer, last = rest[index], None
            index += 1
            while index < len(rest) and rest[index] not in ("+", ";"):
                token = rest[index]
                if token == "NEW":
                    layer, last = rest[index + 1], None
                    index += 2
                elif token == "(":
                    end = rest.index(")", index)
                    x, y = rest[index + 1], rest[index + 2]
                    point = (int(last[0]) if x == "*" else int(x),
                             int(last[1]) if y == "*" else int(y))
                    if last is not None:
                        length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                        wires.add(layer)
                    last = point
                    index = end + 1
                elif token == "RECT":
                    wires.add(layer)
                    index = rest.index(")", index) + 1
                elif token == "VIRTUAL":
                    last = None
                    index = rest.index(")", index) + 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "TAPER":
                    index += 1
                elif token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                else:
                    bottom, cut, top = via_layers(token, table)
                    if layer not in (bottom, top):
                        raise SpliceError(f"net {name}: via {token} placed on {layer}")
                    cuts.add(cut)
                    vias.add(token)
                    layer = top if layer == bottom else bottom
                    index += 1
        else:
            index += 1
    return routed, wires, cuts, vias, length


def main(arguments):
    if len(arguments) != 4:
        raise SpliceError("usage: splice.py START_DEF SCRATCH_DEF CHANGED_NETS OUT_DEF")
    start_def, scratch_def, changed_file, out_def = arguments
    began = time.time()

    # Changed nets
    with open(changed_file) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        raise SpliceError(f"{changed_file} names no net")
    wanted = set(changed)

    # Scratch layout: entries of changed nets, pins of all others
    table = via_table(scratch_def)
    scale = units(scratch_def)
    replacement, scratch_pins, summaries, used_vias = {}, {}, {}, set()
    for name, lines in entries(scratch_def, "NETS"):
        if name in scratch_pins:
            raise SpliceError(f"{scratch_def}: net {name} appears twice")
        tokens = b" ".join(lines).decode("latin-1").split()
        pins, rest = connections(tokens)
        scratch_pins[name] = digest(pins)
        if name not in wanted:
            continue
        replacement[name] = b"".join(lines)
        routed, wires, cuts, vias, length = wiring(name, rest, table)

        # A net of one pin, such as a tie left without loads, has no wiring
        if not routed and len(pins) > 1:
            raise SpliceError(f"changed net {name} has {len(pins)} pins and no routing in {scratch_def}")
        if wires - WIRE_LAYERS or cuts - CUT_LAYERS:
            outside = sorted((wires - WIRE_LAYERS) | (cuts - CUT_LAYERS))
            raise SpliceError(f"changed net {name} uses {' '.join(outside)}, outside M2 to M5 and V1 to V4")
        summaries[name] = (len(pins), sorted(wires) + sorted(cuts), length)
        used_vias.update(via for via in vias if via in table)
    missing = wanted - replacement.keys()
    if missing:
        raise SpliceError(f"changed nets not in {scratch_def}: {' '.join(sorted(missing))}")

    # The start DEF's VIAS section stays as it is, so it must hold the
    # scratch DEF's own vias that the changed nets use
    start_table = via_table(start_def)
    for via in sorted(used_vias):
        if via not in start_table:
            raise SpliceError(f"via {via} of {scratch_def} is not defined in {start_def}")
        if start_table[via][3] != table[via][3]:
            raise SpliceError(f"via {via} is defined differently in {start_def} and {scratch_def}")

    # Start layout: every other net keeps its pins
    start_names = set()
    differ = []
    for name, lines in entries(start_def, "NETS"):
        start_names.add(name)
        if name in wanted:
            continue
        pins, _ = connections(b" ".join(lines).decode("latin-1").split())
        if scratch_pins.get(name) != digest(pins):
            differ.append(name if name in scratch_pins else f"{name} (missing)")
    differ += [f"{name} (new)" for name in scratch_pins.keys() - start_names - wanted]
    if differ:
        shown = " ".join(sorted(differ)[:10])
        raise SpliceError(f"{len(differ)} nets outside {changed_file} differ in connectivity "
                          f"between {start_def} and {scratch_def}: {shown}")
    added = [name for name in changed if name not in start_names]

    # Copy with the changed entries, renamed once whole
    replaced = 0
    partial = out_def + ".part"
    with open(start_def, "rb") as source, open(partial, "wb") as out:
        section = None
        entry = []
        for line in source:
            if section is None:
                if line.startswith(b"NETS "):
                    count = int(line.split()[1])
                    line = line.replace(str(count).encode(), str(count + len(added)).encode(), 1)
                    section = "NETS"
                out.write(line)
            elif section == "NETS":
                if line.startswith(b"END NETS"):
                    for name in added:
                        out.write(replacement[name])
                    out.write(line)
                    section = "done"
                    continue
                entry.append(line)
                if line.rstrip().endswith(b";"):
                    name = entry[0].split()[1].decode("latin-1")
                    if name in wanted:
                        out.write(replacement[name])
                        replaced += 1
                    else:
                        out.writelines(entry)
                    entry = []
            else:
                out.write(line)
        if section != "done":
            raise SpliceError(f"{start_def}: no NETS section")
    os.replace(partial, out_def)

    print(f"eco: {len(start_names) - replaced} nets kept with the same connectivity")
    print(f"eco: {replaced} nets replaced, {len(added)} nets added")
    for name in changed:
        pins, layers, length = summaries[name]
        kind = "added" if name in added else "replaced"
        print(f"eco: net {name} {kind} pins {pins} layers {' '.join(layers) or 'none'} "
              f"length {length / scale:.3f} um")
    print(f"eco: wrote {out_def} in {time.time() - began:.1f} s")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except SpliceError as error:
        print(f"eco: splice failed: {error}", file=sys.stderr)
        sys.exit(1)
