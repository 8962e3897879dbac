#!/usr/bin/env python3
# ===========================================================================
# cell_models.py  Zero-delay cell models from Liberty functions
# ===========================================================================

import argparse
import gzip
import re
import sys


def fail(text):
    sys.exit(f"cell_models: {text}")


# ---------------------------------------------------------------------------
# Liberty reading
# ---------------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def group_end(text, start, where):
    """Index just past the brace that closes a group opened before start."""
    depth = 1
    index = start
    while depth:
        next_open = text.find("{", index)
        next_close = text.find("}", index)
        if next_close < 0:
            fail(f"{where}: group is not closed")
        if 0 <= next_open < next_close:
            depth += 1
            index = next_open + 1
        else:
            depth -= 1
            index = next_close + 1
    return index


def cell_bodies(path, wanted):
    """Text of each wanted cell group in one Liberty file."""
    text = open_text(path).read()
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name in wanted:
            found[name] = text[match.end():group_end(text, match.end(), name) - 1]
    return found


def groups(body, kind):
    """Top-level groups of one kind in a group body: (arguments, body)."""
    result = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        end = group_end(body, match.end(), kind)
        result.append((match.group(1).replace('"', "").strip(), body[match.end():end - 1]))
    return result


def attribute(body, name):
    """A simple attribute at the first level of a group body."""
    depth = 0
    for line in body.splitlines():
        if depth == 0:
            match = re.match(r"\s*" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match:
                return match.group(1).strip()
        depth += line.count("{") - line.count("}")
    return None


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(\S))")


def verilog_expression(function, cell):
    """Liberty function syntax to a parenthesized Verilog expression."""
    tokens = []
    position = 0
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match or match.end() == position:
            break
        position = match.end()
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("name", "1'b" + constant))
        elif symbol in "!'*&+|^()":
            tokens.append((symbol, symbol))
        else:
            fail(f"{cell}: cannot read '{symbol}' in function \"{function}\"")
    tokens.append(("end", ""))
    index = 0

    def peek():
        return tokens[index][0]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        kind, value = take()
        if kind == "!":
            result = f"(~{primary()})"
        elif kind == "(":
            result = expression_or()
            if take()[0] != ")":
                fail(f"{cell}: unbalanced function \"{function}\"")
        elif kind == "name":
            result = value
        else:
            fail(f"{cell}: unexpected '{value}' in function \"{function}\"")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&", "name", "!", "("):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def expression_or():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = expression_or()
    if peek() != "end":
        fail(f"{cell}: trailing text in function \"{function}\"")
    return result


def clock_edge(expression, cell):
    match = re.fullmatch(r"\s*(!\s*)?(\w+)\s*('?)\s*", expression)
    if not match:
        fail(f"{cell}: clock \"{expression}\" is not a single pin")
    falling = bool(match.group(1)) != bool(match.group(3))
    return ("negedge " if falling else "posedge ") + match.group(2)


# ---------------------------------------------------------------------------
# Model of one cell
# ---------------------------------------------------------------------------

def cell_model(name, body):
    pins = []
    outputs = []
    for pin_name, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            fail(f"{name}: pin {pin_name} has direction {direction}")
        pins.append((direction, pin_name))
        if direction == "output":
            function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
            if function is None:
                fail(f"{name}: output {pin_name} has no function")
            outputs.append((pin_name, function))

    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} wire {pin}" for direction, pin in pins))
    lines.append(");")

    for arguments, ff_body in groups(body, "ff"):
        state, inverse = [part.strip() for part in arguments.split(",")]
        for unsupported in ("clear", "preset"):
            if attribute(ff_body, unsupported):
                fail(f"{name}: ff with {unsupported} is not modelled")
        edge = clock_edge(attribute(ff_body, "clocked_on"), name)
        next_state = verilog_expression(attribute(ff_body, "next_state"), name)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge}) {state} <= {next_state};")

    for arguments, latch_body in groups(body, "latch"):
        state, inverse = [part.strip() for part in arguments.split(",")]
        for unsupported in ("clear", "preset"):
            if attribute(latch_body, unsupported):
                fail(f"{name}: latch with {unsupported} is not modelled")
        enable = verilog_expression(attribute(latch_body, "enable"), name)
        data = verilog_expression(attribute(latch_body, "data_in"), name)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({enable}) {state} = {data};")

    # An integrated clock gate is described by a statetable, which is read
    # here from its type and the roles of its pins.
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            fail(f"{name}: clock gate type {gating} is not modelled")
        clock = None
        enables = []
        for pin_name, pin_body in groups(body, "pin"):
            if attribute(pin_body, "clock_gate_clock_pin") == "true":
                clock = pin_name
            if attribute(pin_body, "clock_gate_enable_pin") == "true":
                enables.append(pin_name)
            if attribute(pin_body, "clock_gate_test_pin") == "true":
                enables.append(pin_name)
        internal = [pin for pin, pin_body in groups(body, "pin")
                    if attribute(pin_body, "direction") == "internal"]
        if clock is None or not enables or len(internal) != 1:
            fail(f"{name}: clock gate pins not understood")
        lines.append(f"  reg {internal[0]};")
        lines.append(f"  always @* if (!{clock}) {internal[0]} = {' | '.join(enables)};")
    elif groups(body, "statetable"):
        fail(f"{name}: statetable outside a clock gate is not modelled")

    for pin_name, function in outputs:
        lines.append(f"  assign {pin_name} = {verilog_expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules modelled elsewhere")
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    netlist = open(arguments.netlist).read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist, re.M))
    used -= {"module", "input", "output", "wire", "assign", "inout"}
    used -= defined
    used -= set(arguments.skip)

    bodies = {}
    for library in arguments.libraries:
        for name, body in cell_bodies(library, used - set(bodies)).items():
            bodies[name] = body
    missing = sorted(used - set(bodies))
    if missing:
        fail(f"no Liberty cell for {len(missing)} masters: {' '.join(missing[:10])}")

    with open(arguments.out, "w") as output:
        output.write("// Generated by scripts/scan_shift/cell_models.py from the kit's Liberty\n")
        for name in sorted(bodies):
            output.write(cell_model(name, bodies[name]))
    print(f"cell_models: {len(bodies)} cell models written to {arguments.out}")


if __name__ == "__main__":
    main()
