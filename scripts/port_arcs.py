#!/usr/bin/env python3
"""Port arcs of a level's timing views, by port group, for the integration notes.

For each Liberty view given (a label and a file), prints for every group of ports the
worst input setup and hold constraint over the whole table, and the output's clock to
output delay at the load that the budgets assume (4 fF), as the view states them against
its clock pin. With --period and --budget GROUP=PS it also prints each group's margin
against its budget: for an input the period less the budget less the worst setup, for an
output the period less the budget less the worst delay. Those margins hold for a view
with ideal clocks. A view with propagated clocks counts its arcs from the edge at the
clock pin, while a budget counts from the mean arrival at the registers: give that
arrival with --arrival LABEL=PS, and the margin becomes the period less the budget less
the worst setup less the arrival for an input, and the period plus the arrival less the
budget less the worst delay for an output. A view that cannot be read, a group with no
arc of the kind it needs, or an arrival whose label names no view, fails."""

import argparse
import bisect
import re
import sys

GROUPS = [
    ("st inputs", re.compile(r"st_(valid|active|data|mask|addr)(\[\d+\])?$"), "in"),
    ("st outputs", re.compile(r"st_(ready|idle)$"), "out"),
    ("rd_req inputs", re.compile(r"rd_req_\w+(\[\d+\])?$"), "in"),
    ("rd outputs", re.compile(r"rd_(ready|rsp_\w+)(\[\d+\])?$"), "out"),
]
LOAD_FF = 4.0


class LibertyError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def read_liberty(path):
    """({template: (variable_1, index_1, variable_2, index_2)}, {pin: [(type, kind, index_1, index_2, rows)]})."""
    with open(path) as file:
        text = file.read()
    templates = {}
    for found in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        body = found[2]
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = {name: numbers(values) for name, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[found[1]] = (variables.get("variable_1"), indices.get("index_1"),
                               variables.get("variable_2"), indices.get("index_2"))
    pins = {}
    for found in re.finditer(r"\bpin\(\"?([^\")]+)\"?\)\s*\{", text):
        name, start = found[1], found.end()
        if not any(pattern.match(name) for _, pattern, _ in GROUPS):
            continue
        depth, at = 1, start
        while depth and at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        body = text[start:at]
        arcs = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n(?=\s*(?:timing|\}))", body, re.S):
            block = timing[1]
            kind_found = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not kind_found:
                continue
            for table in re.finditer(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}",
                                     block, re.S):
                template = templates.get(table[2])
                values = re.search(r"values\s*\((.*?)\)\s*;", table[3], re.S)
                if template is None or values is None:
                    raise LibertyError(f"{path}: pin {name}: table {table[1]} has no template or values")
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values[1])]
                own = dict(re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", table[3]))
                index_1 = numbers(own["index_1"]) if "index_1" in own else template[1]
                index_2 = numbers(own["index_2"]) if "index_2" in own else template[3]
                arcs.append((kind_found[1], table[1], template, index_1, index_2, rows))
        pins[name] = arcs
    if not pins:
        raise LibertyError(f"{path}: no pins")
    return pins


def at_load(variables, index_1, index_2, rows, load):
    """A delay table's worst value over input slews at the given output load."""
    variable_1, _, variable_2, _ = variables
    if variable_1 == "total_output_net_capacitance" and len(rows) == 1:
        return interpolate(index_1, rows[0], load)
    if variable_2 == "total_output_net_capacitance":
        return max(interpolate(index_2, row, load) for row in rows)
    if variable_1 == "total_output_net_capacitance":
        columns = list(zip(*rows))
        return max(interpolate(index_1, list(column), load) for column in columns)
    raise LibertyError(f"no load axis in a delay table ({variable_1}, {variable_2})")


def interpolate(axis, values, x):
    if not axis or len(axis) != len(values):
        raise LibertyError("a table's index and values differ in length")
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1, y0, y1 = axis[at - 1], axis[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def group_figures(pins):
    figures = {}
    for label, pattern, direction in GROUPS:
        members = [name for name in pins if pattern.match(name)]
        if not members:
            raise LibertyError(f"no port of group {label}")
        if direction == "in":
            setups = [max(max(row) for row in rows) for name in members
                      for kind, _, _, _, _, rows in pins[name] if kind == "setup_rising"]
            holds = [max(max(row) for row in rows) for name in members
                     for kind, _, _, _, _, rows in pins[name] if kind == "hold_rising"]
            if not setups or not holds:
                raise LibertyError(f"group {label} has no setup or hold arc")
            figures[label] = {"ports": len(members), "setup": max(setups), "hold": max(holds)}
        else:
            delays = [at_load(template, index_1, index_2, rows, LOAD_FF) for name in members
                      for kind, table, template, index_1, index_2, rows in pins[name]
                      if kind == "rising_edge" and table.startswith("cell_")]
            if not delays:
                raise LibertyError(f"group {label} has no clock to output arc")
            figures[label] = {"ports": len(members), "delay": max(delays), "min delay": min(delays)}
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="LABEL=FILE of each Liberty view")
    parser.add_argument("--period", type=float, help="clock period in the views' time unit (ps)")
    parser.add_argument("--budget", action="append", default=[], help="GROUP=PS, a group's external budget")
    parser.add_argument("--arrival", action="append", default=[],
                        help="LABEL=PS, the mean clock arrival at the registers of a view with propagated clocks")
    args = parser.parse_args()
    budgets = {}
    for item in args.budget:
        group, _, value = item.rpartition("=")
        budgets[group] = float(value)
    rows = []
    try:
        arrivals = {}
        for item in args.arrival:
            label, _, value = item.rpartition("=")
            arrivals[label] = float(value)
        labels = [view.partition("=")[0] for view in args.views]
        unknown = sorted(set(arrivals) - set(labels))
        if unknown:
            raise LibertyError(f"--arrival names no view: {', '.join(unknown)}")
        for view in args.views:
            label, _, path = view.partition("=")
            arrival = arrivals.get(label, 0.0)
            for group, figure in group_figures(read_liberty(path)).items():
                if "setup" in figure:
                    worst, text = figure["setup"] + arrival, f"setup {figure['setup']:.1f}, hold {figure['hold']:.1f}"
                else:
                    worst, text = figure["delay"] - arrival, f"clock to output {figure['min delay']:.1f} to {figure['delay']:.1f}"
                margin = ""
                if args.period is not None and group in budgets:
                    margin = f"{args.period - budgets[group] - worst:+.1f}"
                rows.append((label, group, str(figure["ports"]), text, margin))
    except (OSError, LibertyError, KeyError, ValueError) as error:
        print(f"port_arcs: FAIL, {error}")
        return 1
    header = ("view", "group", "ports", "worst arcs (ps)", "margin to budget (ps)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
