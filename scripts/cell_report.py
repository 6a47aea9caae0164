#!/usr/bin/env python3
"""Cell counts and threshold-voltage shares of one module of a gate netlist."""

import argparse
import collections
import fnmatch
import re
import sys

VT_SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}
KINDS = [
    ("clock gates", ("ICG",)),
    ("flops", ("DFF", "SDF", "ASYNC")),
    ("latches", ("DHL", "DLL")),
    ("buffers", ("BUF", "HB")),
    ("inverters", ("INV", "CKINV")),
    ("ties", ("TIEHI", "TIELO")),
]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def module_cells(path, top):
    """{cell type: count} of the instances inside module top."""
    counts, inside = collections.Counter(), False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = re.match(r"module\s+(\S+?)\s*\(", line)[1] == top
            elif line.startswith("endmodule"):
                inside = False
            elif inside and (found := INSTANCE.match(line)) and found[1] not in KEYWORDS:
                counts[found[1]] += 1
    return counts


def vt_of(cell):
    return next((vt for suffix, vt in VT_SUFFIXES.items() if cell.endswith(suffix)), None)


def kind_of(cell):
    if cell.startswith("fakeram"):
        return "macros"
    if vt_of(cell) is None:
        return "blocks"
    return next((kind for kind, starts in KINDS if cell.startswith(starts)), "logic")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this share of SLVT standard cells")
    parser.add_argument("--barred", default="", help="comma-separated cell patterns that must not appear")
    args = parser.parse_args()

    counts = module_cells(args.netlist, args.top)
    if not counts:
        sys.exit(f"{args.netlist}: no instances in module {args.top}")
    kinds, vts = collections.Counter(), collections.Counter()
    for cell, count in counts.items():
        kinds[kind_of(cell)] += count
        if vt := vt_of(cell):
            vts[vt] += count
    standard = sum(vts.values())

    print(f"{args.netlist} ({args.top})")
    print()
    print(f"{'kind':<14}{'cells':>9}")
    for kind in ["logic", "inverters", "buffers", "flops", "clock gates", "latches", "ties", "macros", "blocks"]:
        print(f"{kind:<14}{kinds[kind]:>9,}")
    print(f"{'standard':<14}{standard:>9,}")
    print(f"{'logic_cells':<14}{standard - kinds['buffers'] - kinds['ties']:>9,}  (buffers and ties aside)")
    print()
    print(f"{'Vt':<14}{'cells':>9}{'share':>9}")
    for vt in ["LVT", "RVT", "SLVT", "SRAM"]:
        print(f"{vt:<14}{vts[vt]:>9,}{100 * vts[vt] / max(standard, 1):>8.1f}%")
    print()
    print("largest cell types")
    for cell, count in counts.most_common(12):
        print(f"  {cell:<32}{count:>8,}")

    failures = []
    barred = [pattern for pattern in args.barred.split(",") if pattern]
    for cell in sorted(counts):
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in barred):
            failures.append(f"barred cell {cell} used {counts[cell]} times")
    slvt = 100 * vts["SLVT"] / max(standard, 1)
    if args.max_slvt_pct is not None and slvt > args.max_slvt_pct:
        failures.append(f"SLVT is {slvt:.1f}% of the standard cells, above {args.max_slvt_pct:g}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
