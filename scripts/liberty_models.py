#!/usr/bin/env python3
# ============================================================================
# liberty_models.py : behavioural cell models from Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(tokens, position):
    """Parses 'kind ( args ) { ... }' from tokens[position]; returns the group and the next position."""
    kind = tokens[position]
    if tokens[position + 1] != "(":
        raise ValueError(f"group {kind} has no argument list")
    position += 2
    args = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            args.append(tokens[position].strip('"'))
        position += 1
    group = Group(kind, args)
    if tokens[position + 1] != "{":
        raise ValueError(f"group {kind} has no body")
    position += 2
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            group.attributes[name] = " ".join(value).strip('"')
            position += 1
        elif tokens[position + 1] == "(":
            end = position + 2
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            if tokens[end] == "{":
                child, position = parse_group(tokens, position)
                group.groups.append(child)
            else:
                position = end + 1 if tokens[end] == ";" else end
        else:
            raise ValueError(f"unexpected '{name}' in group {kind}")
    return group, position + 1


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    # Some cells of the kit leave out the semicolon after 'area'
    return re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", text, flags=re.M)


def read_cells(paths, wanted=None):
    """{cell name: Group} for the cells of the Liberty files, or only those wanted."""
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if wanted is not None and name not in wanted:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            tokens = TOKEN.findall(text[start:end])
            cells[name], _ = parse_group(tokens, 0)
    return cells


def liberty_files(platform, flavours, corner):
    lib_dir = Path(platform) / "lib" / "NLDM"
    files = []
    for flavour in flavours:
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise SystemExit(f"liberty_models: expected one Liberty file for {group} {flavour} {corner}, "
                                 f"found {len(found)}")
            files.append(found[0])
    return files


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Liberty function to a tree of ('or'|'xor'|'and', a, b), ('not', a), ('var', n), ('const', v)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1

    def expression(index):
        left, index = xor_term(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = xor_term(index + 1)
            left = ("or", left, right)
        return left, index

    def xor_term(index):
        left, index = and_term(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = and_term(index + 1)
            left = ("xor", left, right)
        return left, index

    def and_term(index):
        left, index = unary(index)
        while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            right, index = unary(index)
            left = ("and", left, right)
        return left, index

    def unary(index):
        if tokens[index] == "!":
            operand, index = unary(index + 1)
            return ("not", operand), index
        if tokens[index] == "(":
            node, index = expression(index + 1)
            if tokens[index] != ")":
                raise ValueError(f"unbalanced function '{text}'")
            index += 1
        elif tokens[index] in ("0", "1"):
            node, index = ("const", int(tokens[index])), index + 1
        else:
            node, index = ("var", tokens[index]), index + 1
        while index < len(tokens) and tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    tree, end = expression(0)
    if end != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return tree


def to_verilog(tree, known=()):
    """Verilog of a function; variables in known read as 1 only when they are exactly 1."""
    kind = tree[0]
    if kind == "var":
        return f"({tree[1]} === 1'b1)" if tree[1] in known else tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1], known)}"
    operator = {"or": "|", "xor": "^", "and": "&"}[kind]
    return f"({to_verilog(tree[1], known)} {operator} {to_verilog(tree[2], known)})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"or": left | right, "xor": left ^ right, "and": left & right}[kind]


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

def pins_of(cell):
    """{pin: (direction, function or None)} of the cell's signal pins."""
    pins = {}
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction", "")
        if direction not in ("input", "output"):
            continue
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        pins[pin.args[0]] = (direction, function)
    return pins


def is_scan_flop(cell):
    pins = pins_of(cell)
    return bool(cell.find("ff")) and "SI" in pins and "SE" in pins


def is_clock_gate(cell):
    return "clock_gating_integrated_cell" in cell.attributes


def statetable_latch(cell):
    """(state, hold condition, set condition) of a level-sensitive statetable."""
    table = cell.find("statetable")[0]
    inputs = table.args[0].split()
    state = table.args[1].split()
    if len(state) != 1:
        raise ValueError("statetable with more than one state")
    hold_terms = []
    set_terms = []
    for row in table.attributes["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or fields[1] != ["-"]:
            raise ValueError(f"statetable row '{row.strip()}' depends on the state")
        term = [("var", name) if level == "H" else ("not", ("var", name))
                for name, level in zip(inputs, fields[0]) if level != "-"]
        node = term[0]
        for factor in term[1:]:
            node = ("and", node, factor)
        if fields[2] == ["N"]:
            hold_terms.append(node)
        elif fields[2] == ["H"]:
            set_terms.append(node)
        elif fields[2] != ["L"]:
            raise ValueError(f"statetable output '{fields[2]}' is not L, H or N")

    def either(terms):
        if not terms:
            return ("const", 0)
        node = terms[0]
        for term in terms[1:]:
            node = ("or", node, term)
        return node

    return state[0], either(hold_terms), either(set_terms)


def model(name, cell, shut_on_unknown=False):
    pins = pins_of(cell)
    inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
    outputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "output")
    if not outputs:
        raise ValueError(f"{name}: no output pin in its Liberty view")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input  {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    for ff in cell.find("ff"):
        if any(key in ff.attributes for key in ("clear", "preset")):
            raise ValueError(f"{name}: flip-flops with clear or preset are not modelled")
        state, inverse = ff.args
        clock = parse_function(ff.attributes["clocked_on"])
        edge = "posedge"
        if clock[0] == "not":
            edge, clock = "negedge", clock[1]
        if clock[0] != "var":
            raise ValueError(f"{name}: clock '{ff.attributes['clocked_on']}' is not a pin")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock[1]}) {state} <= "
                     f"{to_verilog(parse_function(ff.attributes['next_state']))};")

    for latch in cell.find("latch"):
        if any(key in latch.attributes for key in ("clear", "preset")):
            raise ValueError(f"{name}: latches with clear or preset are not modelled")
        state, inverse = latch.args
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always_latch if ({to_verilog(parse_function(latch.attributes['enable']))}) "
                     f"{state} = {to_verilog(parse_function(latch.attributes['data_in']))};")

    known = ()
    if cell.find("statetable"):
        state, hold, value = statetable_latch(cell)
        if shut_on_unknown and is_clock_gate(cell):
            known = (state,)
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if (~{to_verilog(hold)}) {state} = {to_verilog(value)};")

    for pin in outputs:
        function = pins[pin][1]
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_function(function), known)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Netlist cells
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def netlist_cells(path):
    """{cell: connected} for the cells that the netlist instantiates; connected is False for '()'."""
    cells = {}
    text = Path(path).read_text()
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        rest = text[match.end():match.end() + 8].lstrip()
        cells[cell] = cells.get(cell, False) or not rest.startswith(")")
    return cells


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes cell models from Liberty functions.")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--flavours", default="LVT,RVT,SLVT")
    parser.add_argument("--netlist", action="append", default=[], help="model the cells of this netlist")
    parser.add_argument("--cell", action="append", default=[], help="model this cell")
    parser.add_argument("--skip", action="append", default=[], help="cells with a model of their own")
    parser.add_argument("--gate-shut-on-unknown", action="store_true",
                        help="a clock gate whose latched enable is unknown passes no clock")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    wanted = {cell: True for cell in options.cell}
    for netlist in options.netlist:
        for cell, connected in netlist_cells(netlist).items():
            wanted[cell] = wanted.get(cell, False) or connected
    for cell in options.skip:
        wanted.pop(cell, None)

    cells = read_cells(liberty_files(options.platform, options.flavours.split(","), options.corner), set(wanted))
    text = ["// Generated by scripts/liberty_models.py from the ASAP7 Liberty functions; do not edit\n"]
    for name in sorted(wanted):
        if name in cells:
            text.append(model(name, cells[name], options.gate_shut_on_unknown))
        elif not wanted[name]:
            # Taps, fill and end caps: no Liberty view and no pins
            text.append(f"module {name} ();\nendmodule\n")
        else:
            sys.exit(f"liberty_models: no Liberty view of {name}")
    Path(options.output).write_text("\n".join(text))
    print(f"liberty_models: {len(wanted)} cells written to {options.output}")


if __name__ == "__main__":
    main()
