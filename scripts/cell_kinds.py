#!/usr/bin/env python3
"""Cells of a level's routed netlist by the flow step that added them.

With --power, each kind's power from sign-off's per-instance power table (instances.tsv
of its power check). With --hold-groups, the hold buffers by the endpoint group that they
pad. With --def, the routed wire of the round bus and the read return by layer and by
partition column, from the level's routed DEF."""

import argparse
import collections
import glob
import os
import re
import sys

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([(){}\[\],.=:]))")

# Instance names that each step of the flow gives to the cells it adds
REPEATER = re.compile(r"(load_slew|max_length|max_cap|fanout|wire|rebuffer|split)\d+")
REBUILT = re.compile(r"(remap|clone)\d+")
HOLD = re.compile(r"hold\d+")
# (the ECO edits stage names its own port buffers port_buffer)
PORT_BUFFER = re.compile(r"(input|output)\d+|port_buffer\d+")
CLOCK = re.compile(r"clkbuf_.*|clkload\d+|clkroot_.*")

# Pins at the ends of a bus, as a block pin (u_part3/rnd_data[5]) or a port of the level
ROUND_BUS = re.compile(r"(.*/)?rnd_\w+(\[\d+\])?")
READ_RETURN = re.compile(r"(.*/)?rs_\w+(\[\d+\])?|rd_rsp_\w+(\[\d+\])?")
READ_RETURN_REGISTER = re.compile(r"u_read_port\.(g_part\[\d+\]\.)?(spine|out)_\w+.*|u_read_port\.rd_rsp_\w+.*")
SCAN_PINS = {"SI", "SE"}
BUFFERS = ("BUF", "INV", "HB")
NEWLINE = "\n"

KINDS = [
    "logic from synthesis",
    "logic rebuilt by repair",
    "round-bus repeaters",
    "read-return repeaters",
    "other repeaters",
    "hold buffers",
    "clock tree",
    "port buffers",
    "ties",
    "other",
]
SET_ASIDE = ["taps", "fill and decap", "partitions and macros"]


class ParseError(Exception):
    pass


def tokens(text, where):
    found, at = [], 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            if text[at:].strip():
                raise ParseError(f"{where}: cannot read '{text[at:at + 40].strip()}'")
            break
        escaped, name, number, mark = match.groups()
        if escaped:
            found.append(("name", escaped[1:]))
        elif name:
            found.append(("name", name))
        elif number:
            found.append(("number", number))
        else:
            found.append(("mark", mark))
        at = match.end()
    return found


class Reader:
    def __init__(self, items, where):
        self.items, self.at, self.where = items, 0, where

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            raise ParseError(f"{self.where}: expected {value or kind}, found '{item[1] or 'end'}'")
        self.at += 1
        return item[1]

    def done(self):
        return self.at >= len(self.items)

    def bit(self, name):
        if self.peek() == ("mark", "["):
            self.take()
            index = self.take("number")
            self.take("mark", "]")
            return f"{name}[{index}]"
        return name

    def range(self):
        if self.peek() != ("mark", "["):
            return None
        self.take()
        high = int(self.take("number"))
        self.take("mark", ":")
        low = int(self.take("number"))
        self.take("mark", "]")
        return high, low


def bits(high_low, name):
    if high_low is None:
        return [name]
    high, low = high_low
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression(reader, buses):
    """Net bits of one connection, most significant first; constants come back as None."""
    kind, value = reader.peek()
    if (kind, value) == ("mark", "{"):
        reader.take()
        found = expression(reader, buses)
        while reader.peek() == ("mark", ","):
            reader.take()
            found += expression(reader, buses)
        reader.take("mark", "}")
        return found
    if kind == "number":
        reader.take()
        return [None]
    name = reader.take("name")
    if reader.peek() == ("mark", "["):
        return [reader.bit(name)]
    return bits(buses.get(name), name)


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.aliases = {}


def read_netlist(path, top):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist, buses, module, seen = Netlist(), {}, None, False
    line = 1
    for statement in text.split(";"):
        body = statement.strip()
        lead = len(statement) - len(statement.lstrip())
        where = f"{path}:{line + statement.count(NEWLINE, 0, lead)}"
        line += statement.count("\n")
        while body.startswith("endmodule"):
            module, body = None, body[len("endmodule"):].strip()
        if not body:
            continue
        reader = Reader(tokens(body, where), where)
        head = reader.take("name")
        if head == "module":
            module = reader.take("name")
            seen = seen or module == top
            continue
        if module is None:
            raise ParseError(f"{where}: '{head}' outside a module")
        if module != top:
            continue
        if head in ("input", "output", "inout", "wire"):
            span = reader.range()
            while True:
                name = reader.take("name")
                if span:
                    buses[name] = span
                if head != "wire":
                    for bit in bits(span, name):
                        netlist.ports[bit] = head
                if reader.done():
                    break
                reader.take("mark", ",")
        elif head == "assign":
            left = expression(reader, buses)
            reader.take("mark", "=")
            right = expression(reader, buses)
            if len(left) != len(right) or not reader.done():
                raise ParseError(f"{where}: assign of unequal widths")
            for one, other in zip(left, right):
                netlist.aliases[one] = other
        else:
            name = reader.take("name")
            pins = {}
            reader.take("mark", "(")
            while reader.peek() != ("mark", ")"):
                reader.take("mark", ".")
                pin = reader.take("name")
                reader.take("mark", "(")
                nets = [] if reader.peek() == ("mark", ")") else expression(reader, buses)
                reader.take("mark", ")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                if reader.peek() == ("mark", ","):
                    reader.take()
            reader.take("mark", ")")
            if not reader.done():
                raise ParseError(f"{where}: text after instance {name}")
            if name in netlist.instances:
                raise ParseError(f"{where}: instance {name} given twice")
            netlist.instances[name] = (head, pins)
    if not seen:
        raise ParseError(f"{path}: no module {top}")
    if module is not None:
        raise ParseError(f"{path}: module {module} has no endmodule")
    if not netlist.instances:
        raise ParseError(f"{path}: module {top} has no instances")
    return netlist


def read_directions(paths):
    """{master: {pin: INPUT, OUTPUT or INOUT}} from LEF macros."""
    directions, master, pin = {}, None, None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def pin_direction(directions, master, pin):
    pins = directions[master]
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    if base in pins:
        return pins[base]
    raise ParseError(f"pin {pin} of {master} is in no LEF")


def base_kind(name, master, synthesized):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if "_ASAP7_75t_" not in master:
        return "partitions and macros"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    if name in synthesized:
        return "logic from synthesis"
    for pattern, kind in [(REPEATER, "repeaters"), (REBUILT, "logic rebuilt by repair"), (HOLD, "hold buffers"),
                          (CLOCK, "clock tree"), (PORT_BUFFER, "port buffers")]:
        if pattern.fullmatch(name):
            return kind
    return "other"


class Graph:
    def __init__(self, netlist, directions):
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                raise ParseError(f"master {master} of {name} is in no LEF")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = pin_direction(directions, master, pin)
                if direction == "OUTPUT":
                    self.drivers[net].append((name, pin))
                    self.outputs.setdefault(name, []).append(net)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
                    self.inputs.setdefault(name, []).append(net)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port].append((None, port))
            elif direction == "output":
                self.loads[port].append((None, port))
        for left, right in netlist.aliases.items():
            if right is not None:
                self.loads[right].append((None, left))

    def net_after(self, name):
        nets = self.outputs.get(name, [])
        return nets[0] if len(nets) == 1 else None


def root_net(graph, through, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] not in through:
            break
        feeds = graph.inputs.get(drivers[0][0], [])
        if len(feeds) != 1:
            break
        net = feeds[0]
    return net


def tree(graph, through, root):
    """Buffers and inverters of the set through below a net, and the pins where the tree ends."""
    members, ends, todo, visited = [], [], [root], {root}
    while todo:
        net = todo.pop()
        for instance, pin in graph.loads.get(net, []):
            after = graph.net_after(instance) if instance in through else None
            if after is None:
                ends.append((instance, pin))
                continue
            members.append(instance)
            if after not in visited:
                visited.add(after)
                todo.append(after)
    return members, ends


def pin_name(instance, pin):
    return pin if instance is None else f"{instance}/{pin}"


def at_bus(points, pins, registers=None):
    return any(pins.fullmatch(pin_name(instance, pin)) or (registers and instance and registers.fullmatch(instance))
               for instance, pin in points)


def bus_kind(starts, ends):
    """Round bus, read return or neither, from the pins where a repeater's path starts
    and the pins that the repeater drives, both found through the inverter that
    synthesis puts behind every QN output.

    Scan pins are left out, and a repeater that drives nothing else belongs to no bus,
    because the scan chain links each register of a bus to its neighbours."""
    data = [end for end in ends if end[1] not in SCAN_PINS]
    points = starts + data if data else []
    if at_bus(points, ROUND_BUS):
        return "round-bus repeaters"
    if at_bus(points, READ_RETURN, READ_RETURN_REGISTER):
        return "read-return repeaters"
    return "other repeaters"


# Endpoint groups of hold buffers, first match wins: a buffer pads a group if any pin at
# the end of its buffer tree lies in it, or, for the read inputs, if its path starts at
# one of those ports.
STORE_ENTRY = re.compile(r"u_store_port\.g_entry\[\d+\]\..*")
READ_INPUT_PORT = re.compile(r"rd_req_\w+(\[\d+\])?")
PARTITION_ROUND_PIN = re.compile(r"u_part\d+/rnd_\w+(\[\d+\])?")
HOLD_GROUPS = ["store entries", "read inputs", "round bus into the partitions", "read return", "the rest"]


def hold_group(graph, through, name):
    _, ends = tree(graph, through, graph.outputs[name][0])
    start = graph.drivers.get(root_net(graph, through, graph.inputs[name][0]), [])
    scan = bool(ends) and all(pin in SCAN_PINS for _, pin in ends if _ is not None)
    if any(instance and STORE_ENTRY.fullmatch(instance) for instance, _ in ends):
        group = "store entries"
    elif any(instance is None and READ_INPUT_PORT.fullmatch(pin) for instance, pin in start):
        group = "read inputs"
    elif any(PARTITION_ROUND_PIN.fullmatch(pin_name(instance, pin)) for instance, pin in ends):
        group = "round bus into the partitions"
    elif at_bus(start + ends, READ_RETURN, READ_RETURN_REGISTER):
        group = "read return"
    else:
        group = "the rest"
    return group, "scan shift" if scan else "data"


def read_power(path):
    """{instance: total watts} from sign-off's instances.tsv."""
    power = {}
    with open(path) as file:
        head = file.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or "total_w" not in head:
            raise ParseError(f"{path}: unknown header {head}")
        column = head.index("total_w")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                raise ParseError(f"{path}:{number}: {len(fields)} fields, not {len(head)}")
            power[fields[0]] = float(fields[column])
    return power


DEF_POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def def_wires(path, wanted):
    """{net: [(layer, x0, y0, x1, y1)]} in DEF units, for the nets in wanted, and the DEF's units."""
    wires, units, net, inside = collections.defaultdict(list), None, None, False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "NETS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                inside = False
            elif inside and words[0] == "-":
                net = words[1].replace("\\", "")
                net = net if net in wanted else None
            elif inside and net and words[0] in ("+", "NEW"):
                at = 2 if words[0] == "+" else 1
                if words[0] == "+" and words[1] not in ("ROUTED", "FIXED", "COVER"):
                    continue
                layer = words[at]
                if "RECT" in words or "VIRTUAL" in words:
                    continue
                points, last = [], None
                for x, y in DEF_POINT.findall(line):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(last)
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    wires[net].append((layer, x0, y0, x1, y1))
    if units is None:
        raise ParseError(f"{path}: no UNITS")
    return wires, units


def bus_nets(graph, through, starts, ends):
    """Nets of the buffer trees that reach the end pins or leave the start pins."""
    nets = set()
    roots = set()
    for net, loads in graph.loads.items():
        if any(ends.fullmatch(pin_name(instance, pin)) for instance, pin in loads):
            roots.add(root_net(graph, through, net))
    for net, drivers in graph.drivers.items():
        if any(starts.fullmatch(pin_name(instance, pin)) for instance, pin in drivers):
            roots.add(net)
    for root in roots:
        members, _ = tree(graph, through, root)
        nets.add(root)
        nets.update(graph.outputs[member][0] for member in members)
    return nets


def column_lengths(wires, units, edges):
    """Wire length in um by (layer, column), columns split at the x edges (um)."""
    lengths = collections.Counter()
    cuts = [edge * units for edge in edges]
    for segments in wires.values():
        for layer, x0, y0, x1, y1 in segments:
            low, high = sorted((x0, x1))
            if low == high:
                column = sum(1 for cut in cuts if low >= cut)
                lengths[(layer, column)] += abs(y1 - y0) / units
                continue
            bounds = [low] + [cut for cut in cuts if low < cut < high] + [high]
            for left, right in zip(bounds, bounds[1:]):
                column = sum(1 for cut in cuts if left >= cut)
                lengths[(layer, column)] += (right - left) / units
    return lengths


def main():
    kit = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of blocks outside the kit")
    parser.add_argument("--power", help="sign-off's power/instances.tsv for this netlist")
    parser.add_argument("--hold-groups", action="store_true", help="hold buffers by endpoint group")
    parser.add_argument("--def", dest="def_file", help="routed DEF: wire of the round bus and read return by column")
    parser.add_argument("--columns", default="158.4,312.7,466.2",
                        help="x (um) where the partition columns meet, west to east")
    args = parser.parse_args()

    try:
        kit_lefs = sorted(glob.glob(os.path.join(kit, "lef", "*.lef")))
        if not kit_lefs:
            raise ParseError(f"no LEF in {kit}/lef")
        directions = read_directions(kit_lefs + args.lef)
        synthesized = set(read_netlist(args.synth, args.top).instances)
        netlist = read_netlist(args.netlist, args.top)
        graph = Graph(netlist, directions)
    except (OSError, ParseError) as error:
        sys.exit(f"cell_kinds: {error}")

    kinds = {name: base_kind(name, master, synthesized) for name, (master, _) in netlist.instances.items()}
    added = {name for name, kind in kinds.items()
             if kind in ("repeaters", "hold buffers", "port buffers") and netlist.instances[name][0].startswith(BUFFERS)}
    through = added | {name for name in synthesized
                       if name in netlist.instances and netlist.instances[name][0].startswith(BUFFERS)}
    starts = {}
    for name in [name for name, kind in kinds.items() if kind == "repeaters"]:
        if len(graph.inputs.get(name, [])) != 1 or len(graph.outputs.get(name, [])) != 1:
            sys.exit(f"cell_kinds: repeater {name} does not have one input and one output net")
        root = root_net(graph, added, graph.inputs[name][0])
        if root not in starts:
            starts[root] = graph.drivers.get(root_net(graph, through, root), [])
        _, ends = tree(graph, through, graph.outputs[name][0])
        kinds[name] = bus_kind(starts[root], ends)

    counts = collections.Counter(kinds.values())
    steps = collections.Counter((REPEATER.fullmatch(name)[1], kind) for name, kind in kinds.items() if kind.endswith("repeaters"))
    total = len(kinds)
    placed = total - sum(counts[kind] for kind in SET_ASIDE)
    if sum(counts[kind] for kind in KINDS + SET_ASIDE) != total:
        sys.exit(f"cell_kinds: kinds add up to {sum(counts.values())}, not {total}")
    kept = sum(1 for name in kinds if name in synthesized)
    if not kept:
        sys.exit(f"cell_kinds: no instance of {args.synth} is in {args.netlist}")

    print(f"{args.netlist} ({args.top})")
    print()
    print(f"{'kind':<31}{'cells':>9}")
    for kind in KINDS:
        print(f"{kind:<31}{counts[kind]:>9,}")
    print(f"{'placed cells, no taps or fill':<31}{placed:>9,}")
    for kind in SET_ASIDE:
        print(f"{kind:<31}{counts[kind]:>9,}")
    print(f"{'total':<31}{total:>9,}")
    print()
    print(f"synthesized instances {len(synthesized):,}, of which {kept:,} are still in place")
    print()
    print(f"{'repeaters by step':<18}{'round bus':>11}{'read return':>13}{'other':>9}")
    for step in sorted({step for step, _ in steps}):
        row = [steps[(step, kind)] for kind in ("round-bus repeaters", "read-return repeaters", "other repeaters")]
        print(f"{step:<18}{row[0]:>11,}{row[1]:>13,}{row[2]:>9,}")
    if counts["other"]:
        print()
        print("other: " + ", ".join(sorted(name for name, kind in kinds.items() if kind == "other")[:8]))

    if args.power:
        try:
            power = read_power(args.power)
        except (OSError, ParseError) as error:
            sys.exit(f"cell_kinds: {error}")
        missing = [name for name in kinds if name not in power]
        if missing:
            sys.exit(f"cell_kinds: {len(missing)} instances have no power in {args.power}, such as {missing[0]}")
        extra = [name for name in power if name not in kinds]
        if extra:
            sys.exit(f"cell_kinds: {len(extra)} instances of {args.power} are not in the netlist, such as {extra[0]}")
        by_kind = collections.Counter()
        for name, kind in kinds.items():
            by_kind[kind] += power[name]
        own = sum(by_kind.values())
        print()
        print(f"power by kind, from {args.power} (the level's own cells; blocks and macros as listed there)")
        print(f"{'kind':<31}{'mW':>9}{'share':>8}")
        for kind in KINDS + SET_ASIDE:
            print(f"{kind:<31}{1e3 * by_kind[kind]:>9.2f}{100 * by_kind[kind] / own if own else 0:>7.1f}%")
        print(f"{'total':<31}{1e3 * own:>9.2f}")

    if args.hold_groups:
        groups = collections.Counter()
        for name, kind in kinds.items():
            if kind == "hold buffers":
                if len(graph.inputs.get(name, [])) != 1 or len(graph.outputs.get(name, [])) != 1:
                    sys.exit(f"cell_kinds: hold buffer {name} does not have one input and one output net")
                groups[hold_group(graph, through, name)] += 1
        print()
        print("hold buffers by the endpoint group that they pad")
        print(f"{'group':<31}{'data':>8}{'scan shift':>12}{'all':>8}")
        for group in HOLD_GROUPS:
            row = [groups[(group, path)] for path in ("data", "scan shift")]
            print(f"{group:<31}{row[0]:>8,}{row[1]:>12,}{sum(row):>8,}")
        print(f"{'total':<31}{sum(groups[(g, 'data')] for g in HOLD_GROUPS):>8,}"
              f"{sum(groups[(g, 'scan shift')] for g in HOLD_GROUPS):>12,}{sum(groups.values()):>8,}")

    if args.def_file:
        edges = [float(edge) for edge in args.columns.split(",")]
        round_nets = bus_nets(graph, through, re.compile(r"$^"), ROUND_BUS)
        read_nets = bus_nets(graph, through, re.compile(r"u_part\d+/rs_\w+(\[\d+\])?"),
                             re.compile(r"rd_rsp_\w+(\[\d+\])?"))
        try:
            wires, units = def_wires(args.def_file, round_nets | read_nets)
        except (OSError, ParseError) as error:
            sys.exit(f"cell_kinds: {error}")
        unrouted = [net for net in round_nets | read_nets if net not in wires]
        names = ["column 0 (u_part0, u_part4)", "column 1 (u_part1, u_part5)",
                 "column 2 (u_part2, u_part6)", "column 3 (u_part3, u_part7)"]
        for title, nets in (("round bus", round_nets), ("read return", read_nets)):
            lengths = column_lengths({net: wires[net] for net in nets if net in wires}, units, edges)
            layers = sorted({layer for layer, _ in lengths}, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
            print()
            print(f"{title}: {len(nets):,} nets, routed wire in um by layer and partition column "
                  f"(columns meet at x = {args.columns} um)")
            print(f"{'column':<30}" + "".join(f"{layer:>10}" for layer in layers) + f"{'all':>11}")
            for column, label in enumerate(names[:len(edges) + 1]):
                row = [lengths[(layer, column)] for layer in layers]
                print(f"{label:<30}" + "".join(f"{value:>10,.0f}" for value in row) + f"{sum(row):>11,.0f}")
            total = [sum(lengths[(layer, column)] for column in range(len(edges) + 1)) for layer in layers]
            print(f"{'all':<30}" + "".join(f"{value:>10,.0f}" for value in total) + f"{sum(total):>11,.0f}")
        if unrouted:
            print(f"\nnets with no routed wire in the DEF: {len(unrouted)}, such as {sorted(unrouted)[:3]}")


if __name__ == "__main__":
    main()
