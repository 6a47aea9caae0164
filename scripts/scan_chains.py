#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from its ports, and a shift testbench to prove them."""

import argparse
import json
import re
import sys

STATEMENT_START = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
PATTERN_WINDOW = 256


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_module(path, name):
    """Ports, instances and assigns of one module of a netlist."""
    ports, instances, assigns = {}, [], []
    inside, text = False, ""
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = re.match(r"module\s+(\S+?)\s*\(", line)[1] == name
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            text += line
            if ";" not in line:
                continue
            statement, text = text, ""
            if (found := DECLARATION.match(statement)):
                high, low = (int(found[3]), int(found[4])) if found[2] else (None, None)
                ports[found[5]] = (found[1], high, low)
            elif (found := ASSIGN.match(statement)):
                assigns.append((net_name(found[1]), net_name(found[2])))
            elif (found := STATEMENT_START.match(statement)) and found[1] not in KEYWORDS:
                pins = {}
                for pin, value in CONNECTION.findall(found[3]):
                    if value.startswith("{"):
                        bits = [net_name(part) for part in value[1:-1].split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                    elif value:
                        pins[pin] = net_name(value)
                instances.append((found[1], net_name(found[2]), pins))
    if not ports:
        raise SystemExit(f"{path}: module {name} not found")
    return ports, instances, assigns


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_repeater(cell):
    return cell.startswith(("BUF", "HB", "INV", "CKINV"))


class Netlist:
    def __init__(self, path, top, blocks):
        self.ports, self.instances, assigns = read_module(path, top)
        self.blocks = blocks
        self.loads = {}
        for cell, name, pins in self.instances:
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((cell, name, pin))
        for target, source in assigns:
            self.loads.setdefault(source, []).append(("assign", target, "A"))
        self.pins = {name: pins for cell, name, pins in self.instances}
        self.pins.update({target: {"A": source, "Y": target} for target, source in assigns})

    def next_stops(self, net):
        """Scan inputs reachable from net through repeaters: (kind, instance, pin, inversions)."""
        stops, frontier, seen = [], [(net, 0)], {net}
        while frontier:
            current, inversions = frontier.pop()
            if re.fullmatch(r"scan_out\[\d+\]", current):
                stops.append(("port", current, None, inversions))
            for cell, name, pin in self.loads.get(current, []):
                if is_scan_flop(cell) and pin == "SI":
                    stops.append(("flop", name, pin, inversions))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    stops.append(("block", name, pin, inversions))
                elif (is_repeater(cell) or cell == "assign") and pin == "A":
                    output = self.pins[name].get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions + (cell.startswith(("INV", "CKINV")))))
        return stops

    def trace(self, start, end):
        """Chain from port start to port end: flops, inversions, segments and a fault if broken."""
        chain = {"start": start, "end": end, "length": 0, "inversions": 0, "segments": [], "fault": None,
                 "own_flops": 0}
        net, own, visited = start, 0, set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
                chain["fault"] = f"net {net} leads to {found}"
                return chain
            kind, name, pin, inversions = stops[0]
            chain["inversions"] += inversions
            if kind == "port":
                if name != end:
                    chain["fault"] = f"ends at {name}, not {end}"
                    return chain
                if own:
                    chain["segments"].append({"name": "own", "length": own})
                return chain
            if (name, pin) in visited:
                chain["fault"] = f"loops back to {name}"
                return chain
            visited.add((name, pin))
            if kind == "flop":
                own += 1
                chain["own_flops"] += 1
                chain["length"] += 1
                chain["inversions"] += 1
                net = self.pins[name].get("QN")
            else:
                index = int(re.search(r"\[(\d+)\]", pin)[1])
                cell = next(cell for cell, instance, _ in self.instances if instance == name)
                inner = self.blocks[cell][index]
                if own:
                    chain["segments"].append({"name": "own", "length": own})
                    own = 0
                chain["segments"].append({"name": f"{name}/{pin}", "length": inner["length"]})
                chain["length"] += inner["length"]
                chain["inversions"] += inner["inversions"]
                if inner["fault"] or inner["length"] == 0:
                    chain["fault"] = f"{name} chain {index} is broken"
                    return chain
                net = self.pins[name].get(f"scan_out[{index}]")
            if net is None:
                chain["fault"] = f"{name} has no scan output connected"
                return chain

    def chains(self):
        width = self.ports["scan_in"][1] + 1
        return [self.trace(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(width)]

    def loose_flops(self, chains):
        """Scan flops whose SI no chain reaches, counted from the flops the traces visited."""
        return sum(is_scan_flop(cell) for cell, _, _ in self.instances) - sum(chain["own_flops"] for chain in chains)


def write_bench(path, top, ports, chains, period_ns):
    clocks = [name for name, (direction, _, _) in ports.items()
              if direction == "input" and (name == "clk" or name.endswith("_clk"))]
    longest = max(chain["length"] for chain in chains)
    count = len(chains)
    lines = [f"`timescale 1ns/1ps",
             f"module scan_tb;",
             f"  localparam int CHAINS = {count};",
             f"  localparam int WINDOW = {PATTERN_WINDOW};",
             f"  localparam int CYCLES = {longest + PATTERN_WINDOW};",
             f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};",
             f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(str(c['inversions'] % 2) for c in chains)}}};",
             "",
             "  logic shift_clock = 0;",
             f"  logic [CHAINS-1:0] scan_in = '0;",
             f"  wire [CHAINS-1:0] scan_out;",
             "  int mismatches [CHAINS];",
             "  int checked [CHAINS];",
             "",
             f"  always #{period_ns / 2} shift_clock = ~shift_clock;",
             ""]
    connections = []
    for name, (direction, high, low) in ports.items():
        if direction != "input":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += [
        "",
        "  // Pattern bit of a chain at a shift cycle, the same on every run",
        "  function automatic bit pattern(int chain, int cycle);",
        "    int unsigned mixed;",
        "    mixed = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;",
        "    mixed = mixed ^ (mixed >> 15);",
        "    mixed = mixed * 32'h2C1B3C6D;",
        "    mixed = mixed ^ (mixed >> 13);",
        "    return mixed[7];",
        "  endfunction",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      mismatches[chain] = 0;",
        "      checked[chain] = 0;",
        "      scan_in[chain] = pattern(chain, 0);",
        "    end",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      @(posedge shift_clock);",
        "      @(negedge shift_clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + WINDOW) begin",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTS[chain])) begin",
        "            if (mismatches[chain] < 3)",
        "              $display(\"SCAN chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle,",
        "                       scan_out[chain], pattern(chain, cycle - LENGTH[chain]) ^ INVERTS[chain]);",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "        scan_in[chain] = pattern(chain, cycle);",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"CHAIN %0d length %0d inversions %0d checked %0d mismatches %0d\", chain,",
        "               LENGTH[chain], INVERTS[chain], checked[chain], mismatches[chain]);",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def prepare(args):
    blocks = {}
    if args.block_netlist:
        block = Netlist(args.block_netlist, args.block, {})
        blocks[args.block] = block.chains()
    design = Netlist(args.netlist, args.top, blocks)
    chains = design.chains()
    result = {"top": args.top, "netlist": args.netlist, "chains": chains,
              "loose_flops": design.loose_flops(chains), "block_chains": blocks}
    with open(f"{args.out}/chains.json", "w") as out:
        json.dump(result, out, indent=1)
    usable = [chain for chain in chains if not chain["fault"] and chain["length"] > 0]
    if usable:
        write_bench(f"{args.out}/scan_tb.sv", args.top, design.ports,
                    [chain if chain in usable else dict(chain, length=0, inversions=0) for chain in chains],
                    args.period_ns)
    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['length']} flops, {chain['inversions']} inversions"
              + (f", broken: {chain['fault']}" if chain["fault"] else ""))


def check(args):
    try:
        traced = json.load(open(f"{args.out}/chains.json"))
        log = open(args.log).read()
    except (OSError, ValueError) as error:
        sys.exit(f"scan check cannot run: {error}")
    results = {int(found[1]): found for found in re.finditer(
        r"^CHAIN (\d+) length (\d+) inversions (\d+) checked (\d+) mismatches (\d+)$", log, re.M)}
    failed = []
    print(f"{traced['netlist']} ({traced['top']})")
    print(f"{'chain':>5} {'flops':>7} {'invert':>7} {'checked':>8} {'wrong':>6}  result")
    for index, chain in enumerate(traced["chains"]):
        found = results.get(index)
        if chain["fault"]:
            verdict = f"FAIL broken: {chain['fault']}"
        elif chain["length"] == 0:
            verdict = "FAIL no flops"
        elif not found:
            verdict = "FAIL no result in the simulation log"
        elif int(found[2]) != chain["length"] or int(found[4]) != PATTERN_WINDOW or int(found[5]):
            verdict = "FAIL pattern not delivered after the chain's length"
        else:
            verdict = "pass"
        wrong = found[5] if found else "-"
        checked = found[4] if found else "-"
        print(f"{index:>5} {chain['length']:>7} {chain['inversions'] % 2:>7} {checked:>8} {wrong:>6}  {verdict}")
        segments = " + ".join(f"{segment['name']} {segment['length']}" for segment in chain["segments"])
        if len(chain["segments"]) > 1:
            print(f"      {segments}")
        if verdict != "pass":
            failed.append(index)
    if "SCAN DONE" not in log:
        failed.append("simulation did not finish")
    if not re.search(r"^SIM EXIT 0$", log, re.M):
        failed.append("simulator exit code")
    if traced["loose_flops"]:
        print(f"scan flops on no chain: {traced['loose_flops']}")
        failed.append("loose flops")
    if failed:
        sys.exit(f"scan shift: FAIL ({', '.join(map(str, failed))})")
    print(f"scan shift: PASS, {len(traced['chains'])} chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="trace the chains and write the testbench")
    step.add_argument("netlist")
    step.add_argument("--top", required=True)
    step.add_argument("--block-netlist", help="netlist of the hardened block the chains pass through")
    step.add_argument("--block", default="wcb_partition")
    step.add_argument("--period-ns", type=float, default=10.0)
    step.add_argument("--out", required=True)
    step = commands.add_parser("check", help="read the simulation log against the traced chains")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    main()
