#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that gate netlists use, written from Liberty."""

import argparse
import glob
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def statements(path):
    text = ""
    with open(path) as netlist:
        for line in netlist:
            text += line
            if ";" in line:
                yield text
                text = ""


def used_cells(paths, skip):
    """{cell: set of pin names} over the instances of every netlist."""
    cells = {}
    for path in paths:
        for statement in statements(path):
            found = INSTANCE.match(statement)
            if not found or found[1] in KEYWORDS or found[1] in skip:
                continue
            cells.setdefault(found[1], set()).update(re.findall(r"\.(\w+)\s*\(", found[3]))
    return cells


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    """{cell: {"pins": {name: (direction, function)}, "ff": {...}, "latch": {...}, "gate": kind}}."""
    cells = {}
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    for path in paths:
        stack, cell, pin = [], None, None
        for line in open_text(path):
            opened = group.match(line)
            if opened:
                kind, name = opened[1], opened[2].strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "ff": None, "latch": None, "gate": None}) \
                        if name in wanted else None
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        pin = name
                        cell["pins"][pin] = ["", ""]
                    elif kind in ("ff", "latch"):
                        names = [part.strip() for part in name.split(",")]
                        cell[kind] = {"names": names}
            elif cell is not None and (found := attribute.match(line)):
                key, value = found[1], found[2].strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif len(stack) == 3 and stack[-1] == "pin" and key in ("direction", "function"):
                    cell["pins"][pin][0 if key == "direction" else 1] = value
                elif len(stack) == 3 and stack[-1] == "pin" and key.startswith("clock_gate_") and key.endswith("_pin"):
                    cell["pins"][pin].append(key)
                elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                    cell[stack[-1]][key] = value
            closes = line.count("}") - line.count("{") + (1 if opened else 0)
            for _ in range(max(closes, 0)):
                if stack:
                    stack.pop()
                if len(stack) < 3:
                    pin = None
                if len(stack) < 2:
                    cell = None
    return cells


def expression(text):
    """Liberty boolean expression to Verilog."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise ValueError(f"unbalanced expression {text!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token or ""):
            value = token
        else:
            raise ValueError(f"cannot read expression {text!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(terms)

    def alternatives():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = alternatives()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return result


def model(name, cell):
    pins = {pin: info for pin, info in cell["pins"].items() if info[0] in ("input", "output")}
    ports = ", ".join(pins)
    lines = [f"module {name} ({ports});"]
    for pin, info in pins.items():
        lines.append(f"  {info[0]} {pin};")

    if cell["gate"]:
        if not cell["gate"].startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate kind {cell['gate']} is not modelled")
        clock = next(pin for pin, info in pins.items() if "clock_gate_clock_pin" in info)
        enables = [pin for pin, info in pins.items()
                   if "clock_gate_enable_pin" in info or "clock_gate_test_pin" in info]
        output = next(pin for pin, info in pins.items() if info[0] == "output")
        lines += ["  reg enable_latched;",
                  f"  always @({clock} or {' or '.join(enables)})",
                  f"    if (!{clock}) enable_latched = {' | '.join(enables)};",
                  f"  assign {output} = {clock} & enable_latched;"]
    elif cell["ff"]:
        flop = cell["ff"]
        state, inverse = flop["names"]
        clock = flop["clocked_on"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events, branches = [edge], []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in flop:
                net = f"{key}_active"
                lines.append(f"  wire {net} = {expression(flop[key])};")
                events.append(f"posedge {net}")
                branches.append((net, value))
        lines.append(f"  always @({' or '.join(events)})")
        prefix = "if"
        for net, value in branches:
            lines.append(f"    {prefix} ({net}) {state} <= {value};")
            prefix = "else if"
        body = f"{state} <= {expression(flop['next_state'])};"
        lines.append(f"    else {body}" if branches else f"    {body}")
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["names"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @*", f"    if ({expression(latch['enable'])}) {state} = {expression(latch['data_in'])};"]

    for pin, info in pins.items():
        if info[0] == "output" and not cell["gate"]:
            if not info[1]:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(info[1])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--skip", default="", help="comma-separated cells with models of their own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    skip = set(filter(None, args.skip.split(",")))
    used = used_cells(args.netlists, skip)
    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        sys.exit(f"no Liberty file matches {args.liberty}")
    library = read_liberty(paths, set(used))

    modules, problems = [], []
    for name in sorted(used):
        if name in library:
            try:
                modules.append(model(name, library[name]))
            except (ValueError, KeyError, StopIteration) as error:
                problems.append(f"{name}: {error}")
        elif not used[name]:
            modules.append(f"module {name};\nendmodule")
        elif "_ASAP7_" not in name:
            continue
        else:
            problems.append(f"{name}: not in Liberty")
    if problems:
        sys.exit("cell models:\n  " + "\n  ".join(problems))
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n" + "\n\n".join(modules) + "\n")
    print(f"{args.out}: {len(modules)} cell models")


if __name__ == "__main__":
    main()
