#!/usr/bin/env python3
"""Layout targets of both levels that sign-off does not measure; signoff/pending holds a miss open as targets.LEVEL.TARGET."""

import argparse
import json
import re
import subprocess
import sys

from check_what_if import flat_slacks, level_slacks
from pending import Pending

SLVT_LIMIT_PCT = 28.0
ASPECT = 2.0
ASPECT_TOLERANCE_PCT = 1.0
CHANNEL_LIMIT_UM = 10.0
START_UTILIZATION = 0.48
IR_DROP_LIMIT_PCT = 2.0
# Aims of the top's area and power recovery (design review DR-15 to DR-19): placed cells
# without taps or fill, the top's own power (sign-off's total less its partitions' runs)
# and the what-if setup slack at 10% more M2 to M4 capacitance, alone and flat
TOP_PLACED_CELLS_AIM = 110000
TOP_OWN_POWER_AIM_MW = 41.2
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_(R|L|SL|SRAM))\s+\S")


class Checks:
    HEADER = ("level", "target", "measured", "limit", "result")

    def __init__(self, pending):
        self.pending = pending
        self.rows, self.failed, self.open = [], 0, 0

    def add(self, level, target, name, measured, limit, passed, tool_row=None):
        key = f"targets.{level}.{name}"
        if passed:
            result = "pass"
        elif (row := self.pending.listed(key, tool_row)):
            result = f"open {row}"
            self.open += 1
        else:
            result = f"FAIL {key}"
            self.failed += 1
        self.rows.append((level, target, measured, limit, result))

    def missing(self, level, target, name, why):
        self.pending.listed(f"targets.{level}.{name}")
        self.rows.append((level, target, f"missing: {why}", "", "FAIL"))
        self.failed += 1

    def show(self):
        widths = [max(len(str(row[column])) for row in self.rows + [self.HEADER]) for column in range(5)]
        for row in [self.HEADER] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def figures(path):
    with open(path) as report:
        data = json.load(report)
    if "figures" not in data or "name" not in data:
        raise ValueError("it has no figures or no name")
    return data["name"], data["figures"]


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
    parser.add_argument("--top-whatif", default="build/what_if/wcb_top.rpt", help="what-if report of the top alone")
    parser.add_argument("--top-whatif-flat", nargs="+",
                        default=["build/what_if/flat_func_SS.rpt", "build/what_if/flat_func_FF.rpt"],
                        help="flat what-if reports")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    try:
        pending = Pending(args.pending, "targets.")
    except (OSError, ValueError) as error:
        print(f"targets: FAIL, cannot read the pending list: {error}")
        sys.exit(1)
    checks = Checks(pending)
    levels = {"partition": (args.partition_report, args.partition_netlist, "wcb_partition", args.partition_setup),
              "top": (args.top_report, args.top_netlist, "wcb_top", args.top_setup)}

    # Reports
    reports, names = {}, {}
    for level, (report, _, _, _) in levels.items():
        try:
            names[level], reports[level] = figures(report)
        except (OSError, ValueError) as error:
            reports[level] = None
            checks.missing(level, "sign-off report", "report", f"{report}: {error}")

    # SLVT share
    for level, (_, netlist, module, _) in levels.items():
        try:
            share, cells = slvt_share(netlist, module)
            checks.add(level, "SLVT share of cells", "slvt_share", f"{share:.1f}% of {cells}",
                       f"<= {SLVT_LIMIT_PCT:.0f}%", share <= SLVT_LIMIT_PCT)
        except (OSError, ValueError) as error:
            checks.missing(level, "SLVT share of cells", "slvt_share", f"{netlist}: {error}")

    # Outlines
    for level, values in reports.items():
        try:
            width, height = figure(values or {}, "die_width_um"), figure(values or {}, "die_height_um")
            error_pct = 100.0 * abs(width / height - ASPECT) / ASPECT
            checks.add(level, "outline width:height", "outline", f"{width:.2f} x {height:.2f} um = {width / height:.3f}",
                       f"2:1 within {ASPECT_TOLERANCE_PCT:.0f}%", error_pct <= ASPECT_TOLERANCE_PCT)
        except KeyError as error:
            checks.missing(level, "outline width:height", "outline", f"figure {error}")

    # Channels between partitions
    try:
        width, height = block_size(args.partition_lef, "wcb_partition")
        gaps = channels(block_places(args.top_def, "wcb_partition"), width, height)
        if not gaps:
            raise ValueError("no two partitions side by side")
        widest = max(gaps)
        checks.add("top", "channel between partitions", "channels",
                   f"{min(gaps)[0]:.3f} to {widest[0]:.3f} um ({len(gaps)} channels, widest {widest[1]})",
                   f"<= {CHANNEL_LIMIT_UM:.0f} um", widest[0] <= CHANNEL_LIMIT_UM and min(gaps)[0] >= 0)
    except (OSError, ValueError, KeyError) as error:
        checks.missing("top", "channel between partitions", "channels", str(error))

    # Utilization
    try:
        start = float(setting(args.partition_setup, "core_utilization"))
        checks.add("partition", "starting utilization", "start_utilization", f"{100 * start:.0f}% (layout setting)",
                   f"{100 * START_UTILIZATION:.0f}%", abs(start - START_UTILIZATION) < 1e-6)
    except (KeyError, ValueError) as error:
        checks.missing("partition", "starting utilization", "start_utilization", str(error))
    for level, values in reports.items():
        try:
            checks.add(level, "final utilization", "final_utilization",
                       f"{figure(values or {}, 'utilisation_pct'):.1f}%", "reported", True)
        except KeyError as error:
            checks.missing(level, "final utilization", "final_utilization", f"figure {error}")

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
            checks.missing(level, "static IR drop", "ir", "figure ir_drop_pct")

    # A miss of this sum is open while sign-off's ir check at the top has a tool row, because
    # that figure is then known to be wrong. The stand-in's sum below is judged in its place.
    tool_row = pending.tool_row(names.get("top", ""), "ir")
    if drops["partition"] and drops["top"]:
        for rail in sorted(set(drops["partition"]) | set(drops["top"])):
            part = drops["partition"].get(rail, drops["partition"].get("worst rail"))
            top = drops["top"].get(rail, drops["top"].get("worst rail"))
            if part is None or top is None:
                checks.missing("both", f"static IR drop, {rail}", "ir_sum", "one level has no figure for this rail")
                continue
            checks.add("both", f"static IR drop, {rail}", "ir_sum", f"{part:.2f}% + {top:.2f}% = {part + top:.2f}%",
                       f"<= {IR_DROP_LIMIT_PCT:.0f}%", part + top <= IR_DROP_LIMIT_PCT, tool_row)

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
            checks.add("top", f"static IR drop, {rail} (own stand-in)", "ir_stand_in", f"{top:.2f}%", "<= 1.5%",
                       top <= 1.5)
            if part is None:
                checks.missing("both", f"static IR drop, {rail} (own stand-in)", "ir_stand_in_sum",
                               "the partition has no figure")
            else:
                checks.add("both", f"static IR drop, {rail} (own stand-in)", "ir_stand_in_sum",
                           f"{part:.2f}% + {top:.2f}% = {part + top:.2f}%", f"<= {IR_DROP_LIMIT_PCT:.0f}%",
                           part + top <= IR_DROP_LIMIT_PCT)
    except (OSError, ValueError) as error:
        checks.missing("top", "static IR drop (own stand-in)", "ir_stand_in", str(error))

    # Clock skew and insertion delay
    for level, values in reports.items():
        setup = levels[level][3]
        try:
            skew = figure(values or {}, "clock_skew_ns")
            limit_ps = float(setting(setup, "cts_max_skew"))
            checks.add(level, "clock skew", "clock_skew", f"{1000 * skew:.1f} ps",
                       f"<= {limit_ps:.0f} ps (layout setting)", 1000 * skew <= limit_ps)
        except KeyError as error:
            checks.missing(level, "clock skew", "clock_skew", f"{error}")
        try:
            latency = figure(values or {}, "clock_latency_ns")
            checks.add(level, "clock insertion delay", "clock_latency", f"{1000 * latency:.1f} ps", "reported", True)
        except KeyError as error:
            checks.missing(level, "clock insertion delay", "clock_latency", f"figure {error}")

    # Aims of the top's area and power recovery
    top = reports.get("top")
    try:
        placed = figure(top or {}, "placed_cells")
        checks.add("top", "placed cells, no taps or fill", "placed_cells", f"{placed:,.0f}",
                   f"<= {TOP_PLACED_CELLS_AIM:,}", placed <= TOP_PLACED_CELLS_AIM)
    except KeyError as error:
        checks.missing("top", "placed cells, no taps or fill", "placed_cells", f"figure {error}")
    try:
        total, blocks = figure(top or {}, "power_mw"), figure(top or {}, "macro_power_mw")
        checks.add("top", "own power (total less partitions)", "own_power",
                   f"{total:.2f} - {blocks:.2f} = {total - blocks:.2f} mW", f"<= {TOP_OWN_POWER_AIM_MW} mW",
                   total - blocks <= TOP_OWN_POWER_AIM_MW)
    except KeyError as error:
        checks.missing("top", "own power (total less partitions)", "own_power", f"figure {error}")
    try:
        alone = min(slack for check, _, slack in level_slacks(args.top_whatif) if check == "setup")
        flat = min(slack for path in args.top_whatif_flat for check, _, slack in flat_slacks(path) if check == "setup")
        checks.add("top", "what-if setup, alone and flat", "what_if", f"{alone:+.1f} / {flat:+.1f} ps", "> 0 ps",
                   alone > 0 and flat > 0)
    except (OSError, ValueError) as error:
        checks.missing("top", "what-if setup, alone and flat", "what_if", str(error))

    checks.show()

    # Rows that hold nothing open
    stale = pending.stale()
    for key in stale:
        print(f"targets: {args.pending} lists {key}, but nothing under it misses; remove the row")

    failed = checks.failed + len(stale)
    if failed:
        print(f"targets: FAIL ({failed} failed, {checks.open} open, of {len(checks.rows)})")
        sys.exit(1)
    if checks.open:
        print(f"targets: OPEN ({checks.open} of {len(checks.rows)} open, listed in {args.pending})")
    else:
        print(f"targets: PASS ({len(checks.rows)})")


if __name__ == "__main__":
    main()
