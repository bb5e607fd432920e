#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains of a netlist for the shift testbench
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_models as liberty  # noqa: E402


def fail(message):
    print(f"FAIL  scan_chains: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self):
        self.ports = {}          # port: (direction, msb, lsb)
        self.instances = {}      # instance: (cell, {pin: [bits]})
        self.aliases = []        # (target bit, source bit) of assign statements


def read_netlist(path, top):
    tokens = NETLIST_TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S))
    netlist = Netlist()
    position = 0

    def bit_list(position):
        """Reads a connection: net, net[i], constant or {concatenation}; returns bits and position."""
        if tokens[position] == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                more, position = bit_list(position)
                bits += more
            return bits, position + 1
        name = tokens[position]
        position += 1
        if "'" in name:
            return [name], position
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                raise ValueError(f"part select of {name} is not read")
            return [f"{name}[{index}]"], position + 3
        return [name], position

    while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
        position += 1
    if position >= len(tokens):
        raise ValueError(f"module {top} not found")
    while tokens[position] != ";":
        position += 1
    position += 1

    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != "," and word != "wire":
                    netlist.ports[tokens[position]] = (word, msb, lsb)
                position += 1
            position += 1
        elif word == "assign":
            target, position = bit_list(position + 1)
            source, position = bit_list(position + 1)
            netlist.aliases += list(zip(target, source))
            position += 1
        else:
            cell, name = word, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    bits = []
                    if tokens[position] != ")":
                        bits, position = bit_list(position)
                    pins[pin] = bits
                position += 1
            netlist.instances[name] = (cell, pins)
            position += 2
    return netlist


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Spare cells for ECOs go by name. Their flops stand in the chains like
# any other, with D tied low. A spare flop that an ECO has wired keeps its
# name and chain place, and counts as a register once its D leaves the tie.
SPARE_PREFIX = "spare_"


def is_spare(name):
    return plain(name).startswith(SPARE_PREFIX)


def is_free_spare(netlist, name):
    pins = netlist.instances[name][1]
    return is_spare(name) and any(plain(net).endswith("_tielo") for net in pins.get("D", []))


# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------

def cell_roles(cells):
    """Buffers and inverters (parity), scan flops (parity from SI to each output) and clock gates."""
    through = {}
    scan = {}
    gates = {}
    for name, cell in cells.items():
        pins = liberty.pins_of(cell)
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        if liberty.is_clock_gate(cell):
            roles = {}
            for pin in cell.find("pin"):
                for role in ("clock_gate_clock_pin", "clock_gate_out_pin"):
                    if pin.attributes.get(role) == "true":
                        roles[role] = pin.args[0]
            gates[name] = roles
        elif liberty.is_scan_flop(cell):
            ff = cell.find("ff")[0]
            state, inverse = ff.args
            next_state = liberty.parse_function(ff.attributes["next_state"])
            parity = {}
            for pin in outputs:
                function = liberty.parse_function(pins[pin][1])
                seen = []
                for value in (0, 1):
                    stored = liberty.evaluate(next_state, {**{p: 0 for p in inputs}, "SE": 1, "SI": value})
                    seen.append(liberty.evaluate(function, {state: stored, inverse: 1 - stored}))
                if seen not in ([0, 1], [1, 0]):
                    raise ValueError(f"{name}: {pin} does not follow SI")
                parity[pin] = seen[0]
            scan[name] = parity
        elif len(inputs) == 1 and len(outputs) == 1:
            function = liberty.parse_function(pins[outputs[0]][1])
            if function == ("var", inputs[0]):
                through[name] = (inputs[0], outputs[0], 0)
            elif function == ("not", ("var", inputs[0])):
                through[name] = (inputs[0], outputs[0], 1)
    return through, scan, gates


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace(netlist, through, scan, chain_count):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((name, pin))
    for target, source in netlist.aliases:
        loads.setdefault(source, []).append(("=", target))

    def next_stops(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters, with parity."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, parity))
            for name, pin in loads.get(net, []):
                if name == "=":
                    queue.append((pin, parity))
                    continue
                cell, pins = netlist.instances[name]
                if cell in scan:
                    if pin == "SI":
                        found.append(("flop", name, parity))
                elif cell in through and pin == through[cell][0]:
                    queue += [(bit, parity ^ through[cell][2]) for bit in pins.get(through[cell][1], [])]
        return found

    chains = []
    placed = {}
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        parity = 0
        members = []
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                fail(f"chain {chain} forks or stops after {len(members)} flops ({len(stops)} next stops)")
            kind, name, hop = stops[0]
            parity ^= hop
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if name in placed:
                fail(f"chain {chain} reaches {plain(name)} again")
            placed[name] = chain
            members.append((name, parity))
            cell, pins = netlist.instances[name]
            outputs = [pin for pin in scan[cell] if pins.get(pin)]
            if len(outputs) != 1:
                fail(f"{plain(name)} drives the chain from {len(outputs)} outputs")
            parity ^= scan[cell][outputs[0]]
            net = pins[outputs[0]][0]
        chains.append((members, parity))

    stray = [plain(name) for name, (cell, _) in netlist.instances.items() if cell in scan and name not in placed]
    spare = [name for name in stray if is_spare(name)]
    if spare:
        fail(f"{len(spare)} spare flops in no chain, such as {spare[0]}")
    if stray:
        fail(f"{len(stray)} scan flops in no chain, such as {stray[0]}")
    return chains


def read_report(path):
    counts = []
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"cannot read the line '{line}' of {path}")
        counts.append(int(fields[2]))
    return counts


# ----------------------------------------------------------------------------
# Testbench package
# ----------------------------------------------------------------------------

def hex_word(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def write_package(path, netlist, chains, ones):
    longest = max(len(members) for members, _ in chains)
    lanes = netlist.ports["enc_valid"][1] + 1 if netlist.ports["enc_valid"][1] is not None else 1

    # Stream of each chain, step 0 first, that leaves every flop at its
    # preload value after the longest chain's length of shifts
    preload = []
    flop_ones = 0
    for members, _ in chains:
        stream = [0] * longest
        offset = longest - len(members)
        for index, (name, parity) in enumerate(members):
            value = int(any(re.search(pattern, plain(name)) for pattern in ones))
            flop_ones += value
            stream[offset + len(members) - 1 - index] = value ^ parity
        preload.append(stream)

    lines = [
        "// Generated by scripts/scan_chains.py from the netlist under test; do not edit",
        "package scan_chains_pkg;",
        f"  localparam int LANES      = {lanes};",
        f"  localparam int CHAINS     = {len(chains)};",
        f"  localparam int MAX_LENGTH = {longest};",
        f"  localparam int FLOPS      = {sum(len(members) for members, _ in chains)};",
        f"  localparam int PRELOAD_ONES = {flop_ones};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(m)) for m, _ in chains) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(p) for _, p in chains) + "};",
        "  localparam bit [MAX_LENGTH-1:0] PRELOAD [CHAINS] = '{",
        ",\n".join(f"    {hex_word(stream)}" for stream in preload),
        "  };",
        "endpackage",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_binds(path, gates, used):
    lines = ["// Generated by scripts/scan_chains.py from the Liberty clock-gate pins; do not edit"]
    for cell in sorted(used):
        roles = gates[cell]
        lines.append(f"bind {cell} scan_gate_watch u_scan_gate_watch ("
                     f".clock({roles['clock_gate_clock_pin']}), .gated_clock({roles['clock_gate_out_pin']}));")
    if not used:
        lines.append("// the netlist holds no clock gate")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="txfa")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--report", help="stitch report whose flop counts the chains must match")
    parser.add_argument("--ones", action="append", default=[], help="flops preloaded with 1 (regular expression)")
    parser.add_argument("--package", required=True)
    parser.add_argument("--binds", required=True)
    options = parser.parse_args()

    if not Path(options.netlist).is_file():
        fail(f"no netlist {options.netlist}")
    netlist = read_netlist(options.netlist, options.top)
    used = {cell for cell, _ in netlist.instances.values()}
    cells = liberty.read_cells(liberty.liberty_files(options.platform, ["LVT", "RVT", "SLVT"], "SS"), used)
    through, scan, gates = cell_roles(cells)

    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        fail("the netlist has no scan_in or scan_out port")
    direction, msb, lsb = netlist.ports["scan_in"]
    chain_count = 1 if msb is None else abs(msb - lsb) + 1
    chains = trace(netlist, through, scan, chain_count)

    lengths = [len(members) for members, _ in chains]
    if options.report:
        if not Path(options.report).is_file():
            fail(f"no stitch report {options.report}")
        counts = read_report(options.report)
        if counts != lengths:
            fail(f"chain lengths {lengths} differ from the stitch report's {counts}")

    write_package(options.package, netlist, chains, options.ones)
    write_binds(options.binds, gates, used & set(gates))
    gate_count = sum(1 for cell, _ in netlist.instances.values() if cell in gates)
    spares = sum(1 for members, _ in chains for name, _ in members if is_free_spare(netlist, name))
    wired = sum(1 for members, _ in chains for name, _ in members if is_spare(name)) - spares
    print(f"scan_chains: {chain_count} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops "
          f"({spares} spares" + (f", {wired} spare flops wired as registers" if wired else "") + "), "
          f"{sum(p for _, p in chains)} chains inverting, {gate_count} clock gates"
          + (", lengths as in the stitch report" if options.report else ""))


if __name__ == "__main__":
    main()
