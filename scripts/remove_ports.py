#!/usr/bin/env python3
"""Copy a gate netlist with some output ports of one module turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove (repeatable)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    body_end = text.index("endmodule", header.end())
    ports = [name.strip() for name in header[1].split(",")]
    body = text[header.end():body_end]

    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} of {args.top} is not declared as an output")

    lines, line = [], "  "
    for index, name in enumerate(ports):
        word = name + ("," if index < len(ports) - 1 else "")
        if len(line) + len(word) > 100:
            lines.append(line.rstrip())
            line = "    "
        line += word + " "
    lines.append(line.rstrip())
    new_header = f"module {args.top}(\n" + "\n".join(lines) + ");"
    with open(args.output, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
