#!/usr/bin/env python3
"""Abstracts of the banned cells alone, from the installed cell LEFs.

The frozen databases still hold the banned cells, and a tool that reads them with the
updated LEF needs their abstracts. The updated Liberty has none of them, so a banned cell
left in a layout still has no timing and fails where Liberty is checked.
"""

import argparse
import os
import re
import sys

BANNED = re.compile(r"^MACRO\s+((?:XOR2|XNOR2|MAJI)xp5_ASAP7_75t_(?:R|L|SL))\s*$")
VTS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    blocks = []
    for vt in VTS:
        path = os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
        with open(path) as lef:
            lines = lef.readlines()
        macro = None
        for line in lines:
            if macro is None and (found := BANNED.match(line)):
                macro = [line]
                name = found[1]
            elif macro is not None:
                macro.append(line)
                if line.strip() == f"END {name}":
                    blocks.append("".join(macro))
                    macro = None
        if macro is not None:
            sys.exit(f"banned_lef: {path}: MACRO {name} has no END")
    if len(blocks) != 9:
        sys.exit(f"banned_lef: found {len(blocks)} banned cells, not 9")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("# Banned cells of the installed kit, written by scripts/banned_lef.py for reading the frozen databases\n")
        out.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        out.write("\n".join(blocks))
        out.write("\nEND LIBRARY\n")
    print(f"banned_lef: {len(blocks)} cells in {args.output}")


if __name__ == "__main__":
    main()
