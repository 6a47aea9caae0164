#!/usr/bin/env python3
"""Checks of the updated ASAP7 kit against the installed one."""

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

BANNED_STEMS = ("XOR2xp5", "XNOR2xp5", "MAJIxp5")
BANNED = re.compile(r"^(XOR2xp5|XNOR2xp5|MAJIxp5)_ASAP7_75t_(R|L|SL)$")
SCALED = ("M2", "M3", "M4")
FACTOR = 1.1
TOLERANCE = 1e-9

CELL_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
LIBERTY_UNITS = ("time_unit", "voltage_unit", "current_unit", "pulling_resistance_unit",
                 "leakage_power_unit", "capacitive_load_unit")

TESTS = []
paths = argparse.Namespace(platform=DEFAULT_PLATFORM, kit=os.path.join(ROOT, "build", "kit_update"))


def test(function):
    TESTS.append(function)
    return function


def check(faults, what):
    if faults:
        shown = "\n  ".join(faults[:10])
        more = "" if len(faults) <= 10 else "\n  ... %d more" % (len(faults) - 10)
        raise AssertionError("%s: %d faults\n  %s%s" % (what, len(faults), shown, more))


def expect_caught(faults, what):
    if not faults:
        raise AssertionError("a corrupted %s passed its check" % what)


def installed(relative):
    return os.path.join(paths.platform, relative)


def derived(relative):
    return os.path.join(paths.kit, relative)


def is_gzip(path):
    with open(path, "rb") as handle:
        return handle.read(2) == b"\x1f\x8b"


def read(path):
    opener = gzip.open if is_gzip(path) else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def close(new, old):
    return abs(new - old) <= TOLERANCE * max(abs(new), abs(old), 1e-30)


def cell_libraries(root):
    folder = os.path.join(root, "lib", "NLDM")
    return sorted(os.path.join("lib", "NLDM", name) for name in os.listdir(folder)
                  if re.search(r"\.lib(\.gz)?$", name))


# Liberty

STRING = re.compile(r'"(?:\\.|[^"\\])*"')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN = re.compile(r'^\s*(pin|pg_pin|bus|bundle)\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
UNIT = re.compile(r"^\s*(%s)\s*[:(]\s*([^;]*?)\s*\)?\s*;" % "|".join(LIBERTY_UNITS), re.M)


def code_of(line, in_comment):
    """line without comments and string contents, and whether a comment runs on"""
    code, index = "", 0
    while index < len(line):
        if in_comment:
            end = line.find("*/", index)
            if end < 0:
                return STRING.sub('""', code), True
            index, in_comment = end + 2, False
        else:
            start = line.find("/*", index)
            code += line[index:] if start < 0 else line[index:start]
            if start < 0:
                break
            index, in_comment = start + 2, True
    return STRING.sub('""', code), in_comment


def split_liberty(text):
    """({cell: text}, text outside the cells)"""
    cells, outside, depth, in_comment, name, body = {}, [], 0, False, None, []
    for line in text.splitlines(keepends=True):
        code, in_comment = code_of(line, in_comment)
        start = CELL_START.match(code) if depth == 1 and name is None else None
        if start:
            name, body = start.group(1), []
            if name in cells:
                raise ValueError("cell %s given twice" % name)
        depth += code.count("{") - code.count("}")
        if depth < 0:
            raise ValueError("unbalanced braces")
        if name is None:
            outside.append(line)
            continue
        body.append(line)
        if depth == 1:
            cells[name] = "".join(body)
            name = None
    if depth != 0 or name is not None:
        raise ValueError("unbalanced braces")
    return cells, "".join(outside)


def banned_in_liberty(text):
    if not any(stem + "_ASAP7_75t_" in text for stem in BANNED_STEMS):
        return []
    return [name for name in split_liberty(text)[0] if BANNED.match(name)]


def pins(text):
    return [match.group(1) + " " + match.group(2) for match in PIN.finditer(text)]


def check_liberty(old_text, new_text):
    faults = []
    old_cells, old_outside = split_liberty(old_text)
    new_cells, new_outside = split_liberty(new_text)

    faults += ["banned cell %s left" % name for name in new_cells if BANNED.match(name)]
    wanted = [name for name in old_cells if not BANNED.match(name)]
    faults += ["cell %s missing" % name for name in wanted if name not in new_cells]
    faults += ["cell %s added" % name for name in new_cells if name not in old_cells]
    if [name for name in new_cells if name in wanted] != [name for name in wanted if name in new_cells]:
        faults.append("cells out of order")

    for name in wanted:
        if name not in new_cells:
            continue
        if pins(new_cells[name]) != pins(old_cells[name]):
            faults.append("cell %s: pins %s, installed %s" % (name, pins(new_cells[name]), pins(old_cells[name])))
        elif new_cells[name] != old_cells[name]:
            faults.append("cell %s differs from the installed one" % name)

    old_units, new_units = UNIT.findall(old_outside), UNIT.findall(new_outside)
    if len(dict(old_units)) != len(LIBERTY_UNITS):
        faults.append("installed Liberty gives units %s" % dict(old_units))
    if new_units != old_units:
        faults.append("units %s, installed %s" % (new_units, old_units))
    if new_outside != old_outside:
        faults.append("text outside the cells (header, templates, end) differs")
    return faults


# LEF

LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*$")
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)", re.M)
LEF_LAYER = re.compile(r"^LAYER\s+(\S+)", re.M)


def split_lef(text):
    """({macro: text}, text outside the macros)"""
    macros, outside, name, body = {}, [], None, []
    for line in text.splitlines(keepends=True):
        start = LEF_MACRO.match(line) if name is None else None
        if start:
            name, body = start.group(1), []
        if name is None:
            outside.append(line)
            continue
        body.append(line)
        if line.split() == ["END", name]:
            macros[name] = "".join(body)
            name = None
    if name is not None:
        raise ValueError("MACRO %s has no END" % name)
    return macros, "".join(outside)


def check_lef(old_text, new_text):
    faults = []
    old_macros, old_outside = split_lef(old_text)
    new_macros, new_outside = split_lef(new_text)
    faults += ["banned cell %s left" % name for name in new_macros if BANNED.match(name)]
    wanted = [name for name in old_macros if not BANNED.match(name)]
    faults += ["macro %s missing" % name for name in wanted if name not in new_macros]
    faults += ["macro %s added" % name for name in new_macros if name not in old_macros]
    for name in wanted:
        if name not in new_macros:
            continue
        if LEF_PIN.findall(new_macros[name]) != LEF_PIN.findall(old_macros[name]):
            faults.append("macro %s: pins differ" % name)
        elif new_macros[name] != old_macros[name]:
            faults.append("macro %s differs from the installed one" % name)

    # Blank lines between macros may go with a removed macro.
    if [line for line in new_outside.splitlines() if line.strip()] != \
            [line for line in old_outside.splitlines() if line.strip()]:
        faults.append("text outside the macros (version, site, end) differs")
    if "SITE asap7sc7p5t" not in new_outside:
        faults.append("site asap7sc7p5t missing")
    return faults


# Layer RC and extraction rules

def layer_rc(text):
    table = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["set_layer_rc"]:
            options = dict(zip(words[1::2], words[2::2]))
            table.append((options.get("-layer") or options.get("-via"), options))
        else:
            table.append((None, line))
    return table


def check_layer_rc(old_text, new_text):
    faults, seen = [], set()
    old_table, new_table = layer_rc(old_text), layer_rc(new_text)
    if len(old_table) != len(new_table):
        return ["%d lines, installed %d" % (len(new_table), len(old_table))]
    for (old_layer, old), (new_layer, new) in zip(old_table, new_table):
        if old_layer is None or new_layer != old_layer or set(new) != set(old):
            if new_layer != old_layer or new != old:
                faults.append("line %r, installed %r" % (new, old))
            continue
        for option in old:
            old_value, new_value = old[option], new[option]
            if option == "-capacitance" and old_layer in SCALED:
                seen.add(old_layer)
                if not close(float(new_value), FACTOR * float(old_value)):
                    faults.append("%s capacitance %s, wanted %s x %s" % (old_layer, new_value, FACTOR, old_value))
            elif option in ("-resistance", "-capacitance"):
                if float(new_value) != float(old_value):
                    faults.append("%s %s %s, installed %s" % (old_layer, option[1:], new_value, old_value))
            elif new_value != old_value:
                faults.append("%s %s %s, installed %s" % (old_layer, option, new_value, old_value))
    faults += ["no capacitance for %s" % layer for layer in SCALED if layer not in seen]
    return faults


def rule_rows(text):
    """(line number, metal, table kind, numbers or None, line)"""
    rows, metal, kind, in_table = [], None, None, False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        values = None
        if words[:1] == ["Metal"]:
            metal, kind = "M" + words[1], words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table:
            values = [float(word) for word in words]
        rows.append((number, metal, kind, values, line))
    return rows


def check_rules(old_text, new_text):
    faults, scaled = [], {layer: 0 for layer in SCALED}
    old_rows, new_rows = rule_rows(old_text), rule_rows(new_text)
    if len(old_rows) != len(new_rows):
        return ["%d lines, installed %d" % (len(new_rows), len(old_rows))]
    for (number, metal, kind, old, old_line), (_, _, _, new, new_line) in zip(old_rows, new_rows):
        if old is None or new is None:
            if new_line != old_line:
                faults.append("line %d: %r, installed %r" % (number, new_line, old_line))
            continue
        if len(old) != 4 or len(new) != 4:
            faults.append("line %d: a row has 4 numbers" % number)
            continue
        # Distance and resistance never change, nor does a RESOVER table.
        wanted = list(old)
        if metal in SCALED and kind != "RESOVER":
            wanted[1], wanted[2] = FACTOR * old[1], FACTOR * old[2]
            scaled[metal] += 1
        if not all(close(value, want) for value, want in zip(new, wanted)):
            faults.append("line %d (%s %s): %s, wanted %s" % (number, metal, kind, new_line, wanted))
    faults += ["no capacitance table for %s" % layer for layer, count in scaled.items() if not count]
    return faults


# The kit as a whole

@test
def kit_mirrors_platform():
    faults = []
    for here, dirs, files in os.walk(paths.platform):
        for name in dirs + files:
            relative = os.path.relpath(os.path.join(here, name), paths.platform)
            target = derived(relative)
            if not os.path.lexists(target):
                faults.append("%s missing" % relative)
            elif os.path.islink(target):
                if os.path.realpath(target) != os.path.realpath(installed(relative)):
                    faults.append("%s links to %s" % (relative, os.readlink(target)))
            elif os.path.isfile(target) and is_gzip(target) != is_gzip(installed(relative)):
                faults.append("%s is not in the installed form (gzip or plain)" % relative)
    for here, dirs, files in os.walk(paths.kit):
        for name in dirs + files:
            relative = os.path.relpath(os.path.join(here, name), paths.kit)
            if relative != "manifest.json" and not os.path.lexists(installed(relative)):
                faults.append("%s is not in the installed kit" % relative)
    check(faults, "kit layout")


@test
def flow_files_present():
    faults = []
    wanted = [TECH_LEF] + CELL_LEFS + ["setRC.tcl", "rcx_patterns.rules", "openRoad/make_tracks.tcl"]
    for corner in ("SS", "TT", "FF"):
        for vt in ("RVT", "LVT", "SLVT"):
            for group, date in (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"),
                                ("INVBUF", "220122")):
                wanted.append("lib/NLDM/asap7sc7p5t_%s_%s_%s_nldm_%s.lib.gz" % (group, vt, corner, date))
            wanted.append("lib/NLDM/asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (vt, corner))
    faults += ["%s missing" % relative for relative in wanted if not os.path.isfile(derived(relative))]

    # Synthesis finds the Liberty by a glob on the date.
    pattern = re.compile(r"^asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(RVT|LVT|SLVT)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")
    old = sorted(name for name in os.listdir(installed("lib/NLDM")) if pattern.match(name))
    new = sorted(name for name in os.listdir(derived("lib/NLDM")) if pattern.match(name))
    if new != old:
        faults.append("Liberty names differ: %s" % sorted(set(new) ^ set(old)))
    check(faults, "files the flow reads")


@test
def liberty_without_banned_cells():
    faults = []
    for relative in cell_libraries(paths.kit):
        faults += ["%s: %s" % (relative, name) for name in banned_in_liberty(read(derived(relative)))]
    check(faults, "banned cells in the Liberty")


@test
def liberty_cells_unchanged():
    faults, compared = [], 0
    for relative in cell_libraries(paths.kit):
        if os.path.islink(derived(relative)):
            continue
        compared += 1
        faults += ["%s: %s" % (relative, fault)
                   for fault in check_liberty(read(installed(relative)), read(derived(relative)))]
    if not compared:
        faults.append("no Liberty was rewritten")
    check(faults, "Liberty against the installed one")


@test
def lef_cells():
    faults = []
    for relative in CELL_LEFS:
        faults += ["%s: %s" % (relative, fault)
                   for fault in check_lef(read(installed(relative)), read(derived(relative)))]
    for name in os.listdir(derived("lef")):
        if name.endswith(".lef") and "lef/" + name not in CELL_LEFS:
            macros = split_lef(read(derived(os.path.join("lef", name))))[0]
            faults += ["lef/%s: banned cell %s left" % (name, macro) for macro in macros if BANNED.match(macro)]
    check(faults, "cell LEF")


@test
def tech_lef_unchanged():
    old, new = read(installed(TECH_LEF)), read(derived(TECH_LEF))
    faults = [] if new == old else ["differs from the installed one"]
    layers = LEF_LAYER.findall(new)
    faults += ["layer %s missing" % layer for layer in ["M%d" % level for level in range(1, 10)]
               if layer not in layers]
    if not re.search(r"^UNITS\s+DATABASE MICRONS 1000 ;", new, re.M):
        faults.append("UNITS DATABASE MICRONS 1000 missing")
    check(faults, "technology LEF")


@test
def layer_rc_scaled():
    check(check_layer_rc(read(installed("setRC.tcl")), read(derived("setRC.tcl"))), "setRC.tcl")


@test
def extraction_rules_scaled():
    old, new = read(installed("rcx_patterns.rules")), read(derived("rcx_patterns.rules"))
    check(check_rules(old, new), "rcx_patterns.rules")


@test
def manifest_checksums():
    with open(derived("manifest.json")) as handle:
        manifest = json.load(handle)
    faults = []
    for entry in manifest["written"]:
        for root, key in ((paths.platform, "source_sha256"), (paths.kit, "sha256")):
            with open(os.path.join(root, entry["path"]), "rb") as handle:
                if hashlib.sha256(handle.read()).hexdigest() != entry[key]:
                    faults.append("%s: %s does not match" % (entry["path"], key))
    if manifest.get("kept_banned_cells"):
        faults.append("derived with banned cells kept: %s" % manifest["kept_banned_cells"])
    written = {entry["path"] for entry in manifest["written"]}
    for here, dirs, files in os.walk(paths.kit):
        for name in files:
            relative = os.path.relpath(os.path.join(here, name), paths.kit)
            if relative != "manifest.json" and not os.path.islink(derived(relative)) and relative not in written:
                faults.append("%s written but not in the manifest" % relative)
    check(faults, "manifest")


LOAD_SCRIPT = """\
suppress_message STA 1212
source flow/lib/kit.tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach lib [kit_cell_liberty SS] { read_liberty $lib }
read_verilog %(netlist)s
link_design probe
kit_wire_rc M5
puts "banned in LEF: [lmap name {%(banned)s} { if {[[ord::get_db] findMaster $name] eq "NULL"} continue; set name }]"
puts "banned in Liberty: [lmap name {%(banned)s} { if {![llength [get_lib_cells -quiet */$name]]} continue; set name }]"
report_layer_rc
"""

PROBE_NETLIST = """\
module probe (a, y);
  input a;
  output y;
  XOR2x1_ASAP7_75t_R u0 (.A(a), .B(a), .Y(y));
endmodule
"""


@test
def kit_loads_in_openroad():
    banned = ["%s_ASAP7_75t_%s" % (stem, vt) for stem in BANNED_STEMS for vt in ("R", "L", "SL")]
    with tempfile.TemporaryDirectory() as scratch:
        netlist = os.path.join(scratch, "probe.v")
        script = os.path.join(scratch, "load.tcl")
        with open(netlist, "w") as handle:
            handle.write(PROBE_NETLIST)
        with open(script, "w") as handle:
            handle.write(LOAD_SCRIPT % {"netlist": netlist, "banned": " ".join(banned)})
        environment = dict(os.environ, PLATFORM_DIR=os.path.abspath(paths.kit))
        run = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", script], cwd=ROOT,
                             env=environment, capture_output=True, text=True, timeout=300)
    output = run.stdout + run.stderr
    faults = [] if run.returncode == 0 else ["openroad exit %d: %s" % (run.returncode, output[-2000:])]
    faults += [line for line in output.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    for line in output.splitlines():
        if line.startswith("banned in") and line.split(":", 1)[1].strip():
            faults.append(line)

    # report_layer_rc prints three digits.
    reported = dict(re.findall(r"^\s*(M\d)\s*\|\s*\S+\s*\|\s*(\S+)", output, re.M))
    wanted = {name: options["-capacitance"] for name, options in layer_rc(read(installed("setRC.tcl")))
              if name in SCALED}
    for layer, value in wanted.items():
        if layer not in reported:
            faults.append("report_layer_rc gives no %s" % layer)
        elif abs(float(reported[layer]) - FACTOR * float(value)) > 0.006 * FACTOR * float(value):
            faults.append("%s capacitance in the tool %s, wanted %g" % (layer, reported[layer], FACTOR * float(value)))
    check(faults, "kit in openroad")


# Corrupted inputs that each check must catch

SIMPLE_LIBERTY = "lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"


@test
def catches_banned_liberty_cell():
    text = read(installed(SIMPLE_LIBERTY))
    expect_caught(banned_in_liberty(text), "Liberty with banned cells")
    expect_caught(check_liberty(text, text), "Liberty with banned cells")


@test
def catches_changed_liberty_cell():
    old, new = read(installed(SIMPLE_LIBERTY)), read(derived(SIMPLE_LIBERTY))
    cells = split_liberty(new)[0]
    cell = cells["XOR2x1_ASAP7_75t_R"]
    changed = re.sub(r"area : (\S+);", lambda match: "area : %r;" % (1.01 * float(match.group(1))), cell, count=1)
    expect_caught(check_liberty(old, new.replace(cell, changed)), "Liberty with a cell's area changed")
    expect_caught(check_liberty(old, new.replace(cell, "")), "Liberty with a cell dropped")
    renamed = re.sub(r'pin \(B\)', "pin (C)", cell, count=1)
    expect_caught(check_liberty(old, new.replace(cell, renamed)), "Liberty with a pin renamed")
    expect_caught(check_liberty(old, new.replace('time_unit : "1ps"', 'time_unit : "1ns"')), "Liberty units")


@test
def catches_banned_lef_macro():
    old = read(installed(CELL_LEFS[0]))
    expect_caught(check_lef(old, old), "LEF with banned cells")
    new = read(derived(CELL_LEFS[0]))
    expect_caught(check_lef(old, new.replace("SITE asap7sc7p5t\n CLASS CORE", "SITE asap7sc7p5t\n CLASS PAD", 1)),
                  "LEF site")
    expect_caught(check_lef(old, new.replace("  PIN A\n", "  PIN AA\n", 1)), "LEF pin")


@test
def catches_wrong_layer_rc():
    old, new = read(installed("setRC.tcl")), read(derived("setRC.tcl"))
    expect_caught(check_layer_rc(old, old), "setRC.tcl left unscaled")
    m5 = re.search(r"-layer M5 .*-capacitance (\S+)", new).group(1)
    expect_caught(check_layer_rc(old, new.replace(m5, "%.6E" % (FACTOR * float(m5)))), "setRC.tcl with M5 scaled")
    m2 = re.search(r"-layer M2 -resistance (\S+)", new).group(1)
    expect_caught(check_layer_rc(old, new.replace(m2, "%.6E" % (FACTOR * float(m2)))), "setRC.tcl with M2 resistance scaled")


@test
def catches_wrong_rules():
    old, new = read(installed("rcx_patterns.rules")), read(derived("rcx_patterns.rules"))
    expect_caught(check_rules(old, old), "rules left unscaled")
    lines = new.splitlines(keepends=True)
    for metal, kind, column in (("M5", "OVER", 1), ("M3", "UNDER", 2), ("M2", "OVER", 3), ("M3", "RESOVER", 2)):
        for number, row_metal, row_kind, values, _ in rule_rows(new):
            if row_metal == metal and row_kind == kind and values and values[column]:
                words = lines[number - 1].split()
                words[column] = repr(float(words[column]) * 1.01)
                broken = lines[:number - 1] + [" ".join(words) + "\n"] + lines[number:]
                expect_caught(check_rules(old, "".join(broken)), "rules with %s %s column %d off" % (metal, kind, column))
                break
        else:
            raise AssertionError("no %s %s row with a value in column %d to corrupt" % (metal, kind, column))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=paths.kit)
    parser.add_argument("--platform", default=paths.platform)
    arguments = parser.parse_args()
    paths.kit, paths.platform = arguments.kit, arguments.platform

    failed = []
    for function in TESTS:
        try:
            function()
        except Exception:
            failed.append(function.__name__)
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=1)
        else:
            print("pass %s" % function.__name__)
    print("%d of %d passed" % (len(TESTS) - len(failed), len(TESTS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
