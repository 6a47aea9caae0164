#!/usr/bin/env python3
"""Targets of both levels that sign-off does not measure, from its reports and the layout files."""

import argparse
import json
import re
import subprocess
import sys

SLVT_LIMIT_PCT = 28.0
ASPECT = 2.0
ASPECT_TOLERANCE_PCT = 1.0
CHANNEL_LIMIT_UM = 10.0
START_UTILIZATION = 0.48
IR_DROP_LIMIT_PCT = 2.0
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_(R|L|SL|SRAM))\s+\S")


class Checks:
    def __init__(self):
        self.rows, self.failed = [], 0

    def add(self, level, target, measured, limit, passed):
        self.rows.append((level, target, measured, limit, "pass" if passed else "FAIL"))
        self.failed += not passed

    def missing(self, level, target, why):
        self.add(level, target, f"missing: {why}", "", False)

    def show(self):
        widths = [max(len(str(row[column])) for row in self.rows + [("level", "target", "measured", "limit", "result")])
                  for column in range(5)]
        for row in [("level", "target", "measured", "limit", "result")] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def figures(path):
    with open(path) as report:
        data = json.load(report)
    if "figures" not in data:
        raise ValueError("it has no figures")
    return data["figures"]


def figure(values, name):
    value = values.get(name)
    if not isinstance(value, (int, float)):
        raise KeyError(name)
    return float(value)


def slvt_share(path, module):
    counts, inside = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}, False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = re.match(r"module\s+(\S+?)\s*\(", line)[1] == module
            elif inside and (found := INSTANCE.match(line)) and not found[1].startswith(PHYSICAL_ONLY):
                counts[found[2]] += 1
    total = sum(counts.values())
    if not total:
        raise ValueError(f"no standard cells in module {module}")
    return 100.0 * counts["SL"] / total, total


def setting(path, name):
    script = f"source {{{path}}}; puts [set {name}]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise KeyError(f"{name} in {path}")
    return result.stdout.strip()


def block_size(path, macro):
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                current = words[1]
            elif current == macro and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise KeyError(f"SIZE of {macro}")


def block_places(path, macro):
    units, places = None, {}
    component = re.compile(rf"^\s*-\s+(\S+)\s+{macro}\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif (found := component.match(line)):
                places[found[1]] = (int(found[2]), int(found[3]))
    if not units or not places:
        raise ValueError(f"no {macro} placements")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def channels(places, width, height):
    rows = {}
    for name, (x, y) in places.items():
        rows.setdefault(round(y, 3), []).append((x, name))
    gaps = []
    for y, members in sorted(rows.items()):
        members.sort()
        for (left_x, left), (right_x, right) in zip(members, members[1:]):
            gaps.append((right_x - left_x - width, f"{left}-{right}"))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-report", default="build/signoff/wcb_partition/report.json")
    parser.add_argument("--top-report", default="build/signoff/wcb_top/report.json")
    parser.add_argument("--partition-netlist", default="build/wcb_partition/final/final.v")
    parser.add_argument("--top-netlist", default="build/wcb_top/eco/eco.v")
    parser.add_argument("--top-def", default="build/wcb_top/eco/eco.def")
    parser.add_argument("--partition-lef", default="build/wcb_partition/abstract/wcb_partition.lef")
    parser.add_argument("--partition-setup", default="flow/wcb_partition/setup.tcl")
    parser.add_argument("--top-setup", default="flow/wcb_top/setup.tcl")
    parser.add_argument("--top-ir-log", default="build/checks/ir-top/ir.log",
                        help="log of make ir-top, whose drop stands in for the top's sign-off figure")
    args = parser.parse_args()
    checks = Checks()
    levels = {"partition": (args.partition_report, args.partition_netlist, "wcb_partition", args.partition_setup),
              "top": (args.top_report, args.top_netlist, "wcb_top", args.top_setup)}

    # Reports
    reports = {}
    for level, (report, _, _, _) in levels.items():
        try:
            reports[level] = figures(report)
        except (OSError, ValueError) as error:
            reports[level] = None
            checks.missing(level, "sign-off report", f"{report}: {error}")

    # SLVT share
    for level, (_, netlist, module, _) in levels.items():
        try:
            share, cells = slvt_share(netlist, module)
            checks.add(level, "SLVT share of cells", f"{share:.1f}% of {cells}", f"<= {SLVT_LIMIT_PCT:.0f}%",
                       share <= SLVT_LIMIT_PCT)
        except (OSError, ValueError) as error:
            checks.missing(level, "SLVT share of cells", f"{netlist}: {error}")

    # Outlines
    for level, values in reports.items():
        try:
            width, height = figure(values or {}, "die_width_um"), figure(values or {}, "die_height_um")
            error_pct = 100.0 * abs(width / height - ASPECT) / ASPECT
            checks.add(level, "outline width:height", f"{width:.2f} x {height:.2f} um = {width / height:.3f}",
                       f"2:1 within {ASPECT_TOLERANCE_PCT:.0f}%", error_pct <= ASPECT_TOLERANCE_PCT)
        except KeyError as error:
            checks.missing(level, "outline width:height", f"figure {error}")

    # Channels between partitions
    try:
        width, height = block_size(args.partition_lef, "wcb_partition")
        gaps = channels(block_places(args.top_def, "wcb_partition"), width, height)
        if not gaps:
            raise ValueError("no two partitions side by side")
        widest = max(gaps)
        checks.add("top", "channel between partitions",
                   f"{min(gaps)[0]:.3f} to {widest[0]:.3f} um ({len(gaps)} channels, widest {widest[1]})",
                   f"<= {CHANNEL_LIMIT_UM:.0f} um", widest[0] <= CHANNEL_LIMIT_UM and min(gaps)[0] >= 0)
    except (OSError, ValueError, KeyError) as error:
        checks.missing("top", "channel between partitions", str(error))

    # Utilization
    try:
        start = float(setting(args.partition_setup, "core_utilization"))
        checks.add("partition", "starting utilization", f"{100 * start:.0f}% (layout setting)",
                   f"{100 * START_UTILIZATION:.0f}%", abs(start - START_UTILIZATION) < 1e-6)
    except (KeyError, ValueError) as error:
        checks.missing("partition", "starting utilization", str(error))
    for level, values in reports.items():
        try:
            checks.add(level, "final utilization", f"{figure(values or {}, 'utilisation_pct'):.1f}%", "reported", True)
        except KeyError as error:
            checks.missing(level, "final utilization", f"figure {error}")

    # Static IR drop of both levels added per rail
    drops = {}
    for level, values in reports.items():
        values = values or {}
        rails = {found[1]: float(value) for name, value in values.items()
                 if (found := re.fullmatch(r"ir_drop_(\w+)_pct", name)) and isinstance(value, (int, float))}
        if not rails and isinstance(values.get("ir_drop_pct"), (int, float)):
            rails = {"worst rail": float(values["ir_drop_pct"])}
        drops[level] = rails
        if not rails:
            checks.missing(level, "static IR drop", "figure ir_drop_pct")
    if drops["partition"] and drops["top"]:
        for rail in sorted(set(drops["partition"]) | set(drops["top"])):
            part = drops["partition"].get(rail, drops["partition"].get("worst rail"))
            top = drops["top"].get(rail, drops["top"].get("worst rail"))
            if part is None or top is None:
                checks.missing("both", f"static IR drop, {rail}", "one level has no figure for this rail")
                continue
            checks.add("both", f"static IR drop, {rail}", f"{part:.2f}% + {top:.2f}% = {part + top:.2f}%",
                       f"<= {IR_DROP_LIMIT_PCT:.0f}%", part + top <= IR_DROP_LIMIT_PCT)

    # The top's drop from make ir-top, with the partitions' current at the top's vias onto their straps
    try:
        with open(args.top_ir_log) as log:
            text = log.read()
        own = dict(re.findall(r"^Net\s+:\s+(\S+)\s*\n(?:.*\n)*?Percentage drop\s+:\s+(\S+)\s+%", text, re.M))
        if set(own) != {"VDD", "VSS"}:
            raise ValueError(f"rails {sorted(own)} reported, not VDD and VSS")
        part = (drops.get("partition") or {}).get("worst rail")
        for rail, value in sorted(own.items()):
            top = float(value)
            checks.add("top", f"static IR drop, {rail} (own stand-in)", f"{top:.2f}%", "<= 1.5%", top <= 1.5)
            if part is None:
                checks.missing("both", f"static IR drop, {rail} (own stand-in)", "the partition has no figure")
            else:
                checks.add("both", f"static IR drop, {rail} (own stand-in)", f"{part:.2f}% + {top:.2f}% = {part + top:.2f}%",
                           f"<= {IR_DROP_LIMIT_PCT:.0f}%", part + top <= IR_DROP_LIMIT_PCT)
    except (OSError, ValueError) as error:
        checks.missing("top", "static IR drop (own stand-in)", str(error))

    # Clock skew and insertion delay
    for level, values in reports.items():
        setup = levels[level][3]
        try:
            skew = figure(values or {}, "clock_skew_ns")
            limit_ps = float(setting(setup, "cts_max_skew"))
            checks.add(level, "clock skew", f"{1000 * skew:.1f} ps", f"<= {limit_ps:.0f} ps (layout setting)",
                       1000 * skew <= limit_ps)
        except KeyError as error:
            checks.missing(level, "clock skew", f"{error}")
        try:
            latency = figure(values or {}, "clock_latency_ns")
            checks.add(level, "clock insertion delay", f"{1000 * latency:.1f} ps", "reported", True)
        except KeyError as error:
            checks.missing(level, "clock insertion delay", f"figure {error}")

    checks.show()
    if checks.failed:
        print(f"targets: FAIL ({checks.failed} of {len(checks.rows)})")
        sys.exit(1)
    print(f"targets: PASS ({len(checks.rows)})")


if __name__ == "__main__":
    main()
