#!/usr/bin/env python3
"""Fails if a netlist or DEF holds an instance of a cell that the kit update bans."""

import argparse
import re
import sys

BANNED = re.compile(r"\b((?:XOR2|XNOR2|MAJI)xp5_ASAP7_75t_(?:R|L|SL))\b")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def banned_instances(path):
    found, cells = [], 0
    with open(path) as text:
        if path.endswith(".def"):
            inside = False
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    inside = False
                elif inside and (match := DEF_COMPONENT.match(line)):
                    cells += 1
                    if BANNED.fullmatch(match[2]):
                        found.append((match[1], match[2]))
        else:
            for line in text:
                if (match := VERILOG_CELL.match(line)) and match[1] not in ("module", "input", "output", "wire", "assign"):
                    cells += 1
                    if BANNED.fullmatch(match[1]):
                        found.append((match[2], match[1]))
    return found, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v) and DEF files (.def)")
    args = parser.parse_args()
    failed = False
    for path in args.files:
        try:
            found, cells = banned_instances(path)
        except OSError as error:
            print(f"banned: {path}: {error}")
            failed = True
            continue
        if cells == 0:
            print(f"banned: {path} holds no cell instance, so it was not read as a netlist or DEF")
            failed = True
        elif found:
            print(f"banned: {path}: {len(found)} banned instances of {cells}, first {found[0][0]} ({found[0][1]})")
            failed = True
        else:
            print(f"banned: {path}: none of {cells} instances is banned")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
