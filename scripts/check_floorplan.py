#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan settings of its block's setup.tcl."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

SOUTH_LAYERS = {"M3", "M5"}
TRACK_PITCH = {"M3": 0.036, "M4": 0.048, "M5": 0.048}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_setup(path):
    script = f'source {{{path}}}; foreach name [lsort [info vars]] ' \
             '{ if {![array exists $name]} { puts "$name\\t[string map {\\n { }} [set $name]]" } }'
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        while words and words[0] == "END":
            section = None
            words = words[2:]
        if len(words) >= 2 and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and words[1].isdigit():
            section = words[0]
            words = words[2:]
        if not words:
            continue
        if words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4])))
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            design["components"][name] = {
                "master": master,
                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None}
        elif section == "PINS":
            name = words[1]
            net = words[words.index("NET") + 1] if "NET" in words else None
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            design["pins"][name] = {"net": net, "use": use, "layers": layers,
                                    "at": (int(place.group(2)), int(place.group(3))) if place else None}
        elif section == "NETS":
            name = words[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    setup = read_setup(args.setup)
    kit = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = glob.glob(f"{kit}/lef/asap7sc7p5t_28_*_1x_220121a.lef") + [f"{kit}/lef/{m}.lef" for m in setup["sram_masters"].split()] + args.lef
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures = []

    def fail(message):
        failures.append(message)

    # core and utilization
    xs = [x for x, _ in design["rows"]]
    ys = [y for _, y in design["rows"]]
    core_llx, core_lly = min(xs) / dbu, min(ys) / dbu
    core_urx = max(x + sizes.get("asap7sc7p5t", (0, 0))[0] for x in xs) / dbu
    die_urx, die_ury = design["die"][2] / dbu, design["die"][3] / dbu
    margin = float(setup["core_margin"])
    core_urx, core_ury = die_urx - margin, die_ury - margin
    core_w, core_h = core_urx - core_llx, core_ury - core_lly
    aspect = core_w / core_h
    if abs(aspect - float(setup["core_aspect"])) > 0.02 * float(setup["core_aspect"]):
        fail(f"core aspect {aspect:.3f}, setting {setup['core_aspect']}")
    area = 0.0
    macros = {}
    for name, comp in design["components"].items():
        if comp["place"] is None:
            fail(f"{name} is not placed")
            continue
        w, h = sizes[comp["master"]]
        if comp["master"].startswith("FILLER"):
            continue
        area += w * h
        if comp["master"] in setup["sram_masters"].split():
            macros[name] = comp
    utilization = area / (core_w * core_h)
    limit = float(setup["utilization_limit"])
    if not float(setup["core_utilization"]) - 0.01 <= utilization <= limit:
        fail(f"utilization {utilization:.3f} outside {setup['core_utilization']} to {limit}")

    # macros: along the north edge, pins facing the centre, halo free of cells
    centre = (core_llx + core_urx) / 2
    boxes = []
    for name, comp in macros.items():
        x, y, orient = comp["place"]
        w, h = sizes[comp["master"]]
        llx, lly = x / dbu, y / dbu
        boxes.append((llx, lly, llx + w, lly + h))
        if core_ury - (lly + h) > 0.3:
            fail(f"macro {name} top {lly + h:.3f} is not at the core's north edge {core_ury:.3f}")
        west = llx + w / 2 < centre
        wanted = "FN" if west else "N"
        if orient != wanted:
            fail(f"macro {name} is {orient}, its pin edge must face the centre ({wanted})")
        if round(y / dbu / 0.048, 3) % 1:
            fail(f"macro {name} at y {lly} leaves its M4 pins off track")
    boxes.sort()
    channel = float(setup["macro_channel"])
    for left, right in zip(boxes, boxes[1:]):
        gap = right[0] - left[2]
        if gap < 40 and abs(gap - channel) > 0.5:
            fail(f"channel of {gap:.2f} um between macros at x {left[2]:.2f}, setting {channel}")
    halo = float(setup["sram_halo"])
    for name, comp in design["components"].items():
        if name in macros or comp["place"] is None:
            continue
        w, h = sizes[comp["master"]]
        llx, lly = comp["place"][0] / dbu, comp["place"][1] / dbu
        for box in boxes:
            if llx < box[2] + halo - 1e-6 and llx + w > box[0] - halo + 1e-6 and \
               lly < box[3] + halo - 1e-6 and lly + h > box[1] - halo + 1e-6:
                fail(f"{name} lies in a macro keep-out")

    # pins: sides, layers and spacing
    test_ports = {setup["scan_enable_port"]} | {p for chain in re.findall(r"\{(\S+) \{port (\S+)\} \S+\}", setup["scan_chains"]) for p in chain}
    top_layer = setup["signal_layers"].split("-")[1]
    by_layer = defaultdict(list)
    for name, pin in design["pins"].items():
        if not pin["layers"] or pin["at"] is None:
            fail(f"pin {name} has no shape")
            continue
        layer = pin["layers"][0][0]
        x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
        if pin["use"] in ("POWER", "GROUND"):
            if layer not in setup["grid_pin_layers"].split():
                fail(f"supply pin {name} on {layer}")
            continue
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            fail(f"pin {name} on {layer}, above {top_layer}")
        base = name.split("[")[0]
        if name in test_ports or base in test_ports:
            if x > 0.5 or layer not in setup["pin_layers_west"].split():
                fail(f"test port {name} at ({x:.2f}, {y:.2f}) on {layer}, not the west edge on {setup['pin_layers_west']}")
        else:
            if y > 0.5 or layer not in setup["pin_layers_south"].split():
                fail(f"port {name} at ({x:.2f}, {y:.2f}) on {layer}, not the south edge on {setup['pin_layers_south']}")
            by_layer[layer].append((x, name))
    for layer, pins in by_layer.items():
        pins.sort()
        for (x0, a), (x1, b) in zip(pins, pins[1:]):
            if x1 - x0 < 2 * TRACK_PITCH[layer] - 1e-6:
                fail(f"pins {a} and {b} on {layer} stand {x1 - x0:.3f} um apart, under two tracks")

    # scan chains, traced through the nets
    pins_of = defaultdict(list)
    net_of = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            pins_of[net].append((inst, pin))
            net_of[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    scan = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in design["components"].items() if re.match(r"DFF|ASYNC_DFF", c["master"])]
    exclude = setup["scan_exclude"].split()
    for name in plain:
        if not any(fnmatch.fnmatchcase(name.replace("\\", ""), p) for p in exclude):
            fail(f"flop {name} is not in a scan chain")
    chained = []
    lengths = []
    ends = []
    repeaters = {n for n, c in design["components"].items() if re.match(r"(BUF|INV|CKINV|HB)", c["master"])}

    def reach(net):
        """Scan inputs and ports behind a net, through buffers and inverters that repair added."""
        sinks, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in pins_of[current]:
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    sinks.append(inst)
                elif inst in repeaters and pin == "A" and (inst, "Y") in net_of:
                    todo.append(net_of[(inst, "Y")])
        return sinks, ports

    for index, (scan_in, scan_out) in enumerate(re.findall(r"\{(\S+) \{port (\S+)\} \S+\}", setup["scan_chains"])):
        net = port_net.get(scan_in)
        count = 0
        while net is not None:
            sinks, ports = reach(net)
            if scan_out in ports and not sinks:
                if count:
                    ends.append((index, scan_in, chained[-count], chained[-1], scan_out))
                break
            if len(sinks) != 1:
                fail(f"chain from {scan_in} branches or stops at net {net} ({len(sinks)} scan inputs)")
                break
            chained.append(sinks[0])
            count += 1
            net = net_of.get((sinks[0], "QN"))
        else:
            fail(f"chain from {scan_in} does not reach {scan_out}")
        lengths.append(count)
    if len(set(chained)) != len(chained):
        fail("a flop is in two chains")
    missing = scan - set(chained)
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, e.g. {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} are not balanced")
    se = port_net.get(setup["scan_enable_port"])

    # chain ends beside the test pins
    style = setup.get("scan_order_style")
    end_lines = []
    if style is None:
        fail("setup gives no scan_order_style")
    elif style != "bands":
        end_lines.append(f"scan chain ends not bounded for style {style}")
    else:
        # Timing-driven placement moves a band's westmost flop east, so allow an eighth of the core width.
        allowance = core_w / 8

        # row start at a height, east of the north-west macros and their halo
        def west_reach(lly, ury):
            edges = [box[2] + halo for box in boxes
                     if (box[0] + box[2]) / 2 < centre and lly < box[3] + halo and ury > box[1] - halo]
            return max(edges, default=core_llx)

        for index, scan_in, first, last, scan_out in ends:
            parts = []
            for port, flop, role in ((scan_in, first, "first"), (scan_out, last, "last")):
                comp = design["components"].get(flop)
                pin = design["pins"].get(port)
                if comp is None or comp["place"] is None or pin is None or pin["at"] is None:
                    fail(f"scan chain {index} {role} flop {flop} or pin {port} has no location")
                    continue
                w, h = sizes[comp["master"]]
                llx, lly = comp["place"][0] / dbu, comp["place"][1] / dbu
                pin_x = pin["at"][0] / dbu
                east = llx + w / 2 - pin_x
                bound = west_reach(lly, lly + h) + allowance - pin_x
                parts.append(f"{role} flop {east:.2f} um east of {port} (bound {bound:.2f})")
                if east > bound:
                    fail(f"scan chain {index} {role} flop {flop} lies {east:.2f} um east of {port}, over the bound of {bound:.2f} um")
            end_lines.append(f"scan chain {index} ends: " + ", ".join(parts))

    print(f"core {core_w:.2f} x {core_h:.2f} um, aspect {aspect:.2f}, utilization {utilization:.3f}")
    print(f"macros {len(macros)}, pins {len(design['pins'])}, scan chains {lengths}")
    for line in end_lines:
        print(line)
    for message in failures[:40]:
        print("FAIL", message)
    if len(failures) > 40:
        print(f"FAIL ... {len(failures) - 40} more")
    print("check_floorplan:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
