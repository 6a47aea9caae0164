#!/usr/bin/env python3
"""Registers, clock gates and ports that the reset synchronizers' outputs reach in a netlist of the top."""

import argparse
import collections
import glob
import re
import sys

from cell_kinds import ParseError, read_netlist
from liberty_models import read_liberty

SCAN_PINS = {"SE", "SI"}
ENABLE_PINS = {"E", "EN", "ENA", "CE"}
CLASSES = ["data", "enable", "scan", "clock", "async set/reset"]


class CellError(Exception):
    pass


def names_in(text):
    return set(re.findall(r"[A-Za-z_]\w*", text or ""))


def cell_view(name, cell):
    """(kind, {input pin: class}, [output pins], single input of a buffer or inverter)."""
    inputs = [pin for pin, info in cell["pins"].items() if info[0] == "input"]
    outputs = [pin for pin, info in cell["pins"].items() if info[0] == "output"]
    if not outputs:
        raise CellError(f"{name} has no output pin in the Liberty")

    if cell["gate"]:
        roles = {}
        for pin in inputs:
            marks = cell["pins"][pin][2:]
            if "clock_gate_clock_pin" in marks:
                roles[pin] = "clock"
            elif "clock_gate_enable_pin" in marks:
                roles[pin] = "enable"
            elif "clock_gate_test_pin" in marks:
                roles[pin] = "scan"
        kind = "clock gate"
    elif cell["ff"] or cell["latch"]:
        state = cell["ff"] or cell["latch"]
        clock = names_in(state.get("clocked_on") or state.get("enable"))
        reset = names_in(state.get("clear")) | names_in(state.get("preset"))
        data = names_in(state.get("next_state") or state.get("data_in"))
        roles = {}
        for pin in inputs:
            if pin in clock:
                roles[pin] = "clock"
            elif pin in reset:
                roles[pin] = "async set/reset"
            elif pin in data:
                roles[pin] = "scan" if pin in SCAN_PINS else "enable" if pin in ENABLE_PINS else "data"
        kind = "register"
    else:
        missing = [pin for pin in outputs if not cell["pins"][pin][1]]
        if missing:
            raise CellError(f"{name}: output {missing[0]} has no function and the cell is not sequential")
        # A buffer or inverter passes the output on as it is, so a path through only these
        # still counts as direct. Any cell with a second input can mix it with other logic.
        through = None
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]][1].replace(" ", "")
            if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                through = inputs[0]
        return "logic", {}, outputs, through

    unknown = [pin for pin in inputs if pin not in roles]
    if unknown:
        raise CellError(f"{name}: cannot tell what input {unknown[0]} of the {kind} does")
    return kind, roles, outputs, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="wcb_top")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--blackbox", action="append", default=[], help="module kept as a black box")
    parser.add_argument("--domain", action="append", help="instance of a domain reset")
    args = parser.parse_args()
    domains = args.domain or ["u_core_reset", "u_ring_reset"]

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    # Netlist and Liberty
    try:
        netlist = read_netlist(args.netlist, args.top)
    except (OSError, ParseError) as error:
        print(f"FAIL cannot read the netlist: {error}")
        print("RESET FANOUT FAIL")
        return 1
    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        print(f"FAIL no Liberty file matches {args.liberty}")
        print("RESET FANOUT FAIL")
        return 1

    masters = {master for master, pins in netlist.instances.values() if pins}
    library = read_liberty(paths, masters)
    views = {}
    for master in sorted(masters - set(args.blackbox)):
        if master not in library:
            fail(f"cell {master} is neither in the Liberty nor a black box")
            continue
        try:
            views[master] = cell_view(master, library[master])
        except CellError as error:
            fail(str(error))
    unconnected = sum(1 for _, pins in netlist.instances.values() if not pins)
    print(f"netlist {args.netlist}: {len(netlist.instances)} instances, {len(paths)} Liberty files")
    if unconnected:
        print(f"instances without connections (fill, decap, taps): {unconnected}, set aside")

    # Net loads
    def canonical(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net

    loads = collections.defaultdict(list)
    for instance, (master, pins) in netlist.instances.items():
        view = views.get(master)
        for pin, net in pins.items():
            if net is None:
                continue
            if view:
                direction = library[master]["pins"].get(pin, [""])[0]
                if direction not in ("input", "output"):
                    fail(f"{instance}: {master} has no input or output {pin} in the Liberty")
                if direction != "input":
                    continue
            loads[canonical(net)].append((instance, pin))
    ports = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "output":
            ports[canonical(port)].append(port)

    # Synchronizer outputs
    stages = {}
    for instance, (master, pins) in netlist.instances.items():
        if "u_rst_sync" in instance and views.get(master, ("",))[0] == "register":
            domain = next((name for name in domains if instance.startswith(f"{name}.")), None)
            if domain is None:
                fail(f"synchronizer stage {instance} is under none of {', '.join(domains)}")
                continue
            stages[instance] = domain

    def driven_direct(net):
        """Nets that a net reaches through buffers and inverters alone."""
        found, queue = {net}, [net]
        while queue:
            for instance, pin in loads.get(queue.pop(), []):
                master, pins = netlist.instances[instance]
                view = views.get(master)
                if view and view[3] == pin:
                    for output in view[2]:
                        out = pins.get(output)
                        if out is not None and canonical(out) not in found:
                            found.add(canonical(out))
                            queue.append(canonical(out))
        return found

    def output_nets(instance):
        master, pins = netlist.instances[instance]
        return [canonical(pins[pin]) for pin in views[master][2] if pins.get(pin) is not None]

    outputs = []
    for instance, domain in sorted(stages.items()):
        reached = set().union(*(driven_direct(net) for net in output_nets(instance)))
        feeds_stage = any(other in stages and other != instance and stages[other] == domain
                          for net in reached for other, _ in loads.get(net, []))
        if not feeds_stage:
            outputs.append((instance, domain))
    print(f"synchronizer stages found: {len(stages)}")
    for instance, domain in outputs:
        print(f"  output register {instance} ({netlist.instances[instance][0]})")
    if len(outputs) != len(domains) or {domain for _, domain in outputs} != set(domains):
        fail(f"expected one synchronizer output in each of {', '.join(domains)}, found {len(outputs)}")

    # Forward trace
    endpoints = []
    for source, domain in outputs:
        first_flop = re.compile(re.escape(f"{domain}.rst_delay_n") + r"(?!\w)")
        seen = set()
        queue = [(net, False) for net in output_nets(source)]
        while queue:
            net, through_logic = queue.pop()
            if (net, through_logic) in seen:
                continue
            seen.add((net, through_logic))
            route = "through logic" if through_logic else "direct"
            for port in ports.get(net, []):
                endpoints.append((source, "output port", port, "", route, True))
            for instance, pin in loads.get(net, []):
                master, pins = netlist.instances[instance]
                view = views.get(master)
                if view is None:
                    # A partition pin hides the register behind it, so it fails even when direct
                    if master in args.blackbox:
                        endpoints.append((source, "black-box input", f"{instance}/{pin}", master, route, False))
                    continue
                kind, roles, cell_outputs, through = view
                if kind == "logic":
                    for output in cell_outputs:
                        if pins.get(output) is not None:
                            queue.append((canonical(pins[output]), through_logic or pin != through))
                    continue
                role = roles[pin]
                allowed = role in ("clock", "async set/reset")
                if role == "data" and not through_logic and first_flop.match(instance):
                    state = library[master]["ff"] or {}
                    allowed = not (state.get("clear") or state.get("preset"))
                endpoints.append((source, role, f"{instance}/{pin}", master, route, allowed))

    # Report
    for source, _ in outputs:
        mine = [end for end in endpoints if end[0] == source]
        print(f"\nendpoints of {source}: {len(mine)}")
        for role in ["output port", "black-box input"] + CLASSES:
            group = sorted(end for end in mine if end[1] == role)
            if not group:
                continue
            print(f"  {role}: {len(group)}")
            for _, _, pin, master, route, allowed in group:
                print(f"    {pin:60s} {master:26s} {route}{'' if allowed else '  NOT ALLOWED'}")

    print("\ncounts by class")
    for role in ["output port", "black-box input"] + CLASSES:
        total = sum(1 for end in endpoints if end[1] == role)
        bad = sum(1 for end in endpoints if end[1] == role and not end[5])
        print(f"  {role:18s} {total:5d}   not allowed {bad}")
    for source, role, pin, _, route, allowed in sorted(endpoints):
        if not allowed:
            fail(f"{role} pin {pin} takes {source} {route}")

    print(f"\nRESET FANOUT {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
