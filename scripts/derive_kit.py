#!/usr/bin/env python3
"""Updated ASAP7 kit: banned cells removed, M2 to M4 wire capacitance raised."""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import sys
from decimal import Decimal

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

BANNED_STEMS = ("XOR2xp5", "XNOR2xp5", "MAJIxp5")
BANNED = re.compile(r"^(%s)_ASAP7_75t_(R|L|SL)$" % "|".join(BANNED_STEMS))
SCALED_LAYERS = {"M2": 2, "M3": 3, "M4": 4}
SCALE = Decimal("1.1")

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{}]', re.S)
GROUP_NAME = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$')
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*$", re.M)
RC_LINE = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def write_text(path, text):
    data = text.encode("latin-1")
    if path.endswith(".gz"):
        # mtime 0 keeps the checksum of a rerun unchanged
        data = gzip.compress(data, compresslevel=6, mtime=0)
    with open(path, "wb") as handle:
        handle.write(data)


def scaled(text):
    """text times SCALE, exact in decimal and in the number style of text"""
    value = Decimal(text) * SCALE
    if value == 0:
        return text
    value = value.normalize()
    if "e" in text or "E" in text:
        digits = len(value.as_tuple().digits)
        out = format(value, ".%de" % (digits - 1))
        out = re.sub(r"e([+-])(\d)$", r"e\g<1>0\2", out)
        return out.upper() if "E" in text else out
    return format(value, "f")


# Liberty

def liberty_groups(text):
    """(name, start, end) of each group directly inside the library group"""
    groups, depth, line_start, name = [], 0, 0, None
    for token in LIBERTY_TOKEN.finditer(text):
        kind = token.group()
        if kind == "{":
            depth += 1
            if depth == 2:
                line_start = text.rfind("\n", 0, token.start()) + 1
                header = GROUP_NAME.match(text[line_start:token.start()])
                name = header.group(2) if header and header.group(1) == "cell" else None
        elif kind == "}":
            depth -= 1
            if depth == 1 and name is not None:
                end = text.find("\n", token.end())
                groups.append((name, line_start, len(text) if end < 0 else end + 1))
            if depth < 0:
                raise ValueError("unbalanced braces")
    if depth != 0:
        raise ValueError("unbalanced braces")
    return groups


def filter_liberty(text, keep):
    removed, pieces, last = [], [], 0
    # Most files hold no banned cell and need no parse.
    if not any(stem + "_ASAP7_75t_" in text for stem in BANNED_STEMS):
        return text, removed
    for name, start, end in liberty_groups(text):
        if BANNED.match(name) and name not in keep:
            pieces.append(text[last:start])
            last = end
            removed.append(name)
    pieces.append(text[last:])
    return "".join(pieces), removed


# LEF

def filter_lef(text, keep):
    removed, pieces, last = [], [], 0
    for macro in LEF_MACRO.finditer(text):
        name = macro.group(1)
        if not BANNED.match(name) or name in keep:
            continue
        closing = re.compile(r"^END\s+%s\s*$" % re.escape(name), re.M).search(text, macro.end())
        if closing is None:
            raise ValueError("MACRO %s has no END" % name)
        end = closing.end() + 1
        # The blank line after the macro goes with it.
        if text.startswith("\n", end):
            end += 1
        pieces.append(text[last:macro.start()])
        last = end
        removed.append(name)
    pieces.append(text[last:])
    return "".join(pieces), removed


# Layer RC for estimates

def scale_layer_rc(text):
    lines, changes = [], {}
    for line in text.splitlines(keepends=True):
        match = RC_LINE.match(line)
        if match and match.group(2) in SCALED_LAYERS:
            new = scaled(match.group(3))
            changes[match.group(2)] = [match.group(3), new]
            line = match.group(1) + new + match.group(4) + ("\n" if line.endswith("\n") else "")
        lines.append(line)
    missing = sorted(set(SCALED_LAYERS) - set(changes))
    if missing:
        raise ValueError("setRC.tcl has no capacitance for %s" % ", ".join(missing))
    return "".join(lines), changes


# Extraction rules

def scale_rules(text):
    """Scales coupling and fringe (2nd and 3rd number of a DIST row) of every
    table of a wire on M2 to M4. RESOVER tables hold resistance only."""
    metals = set(SCALED_LAYERS.values())
    lines, rows, metal, kind, in_table = [], {}, None, None, False
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            metal, kind = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and metal in metals and kind != "RESOVER":
            if len(words) != 4:
                raise ValueError("line %d: a DIST row has 4 numbers: %r" % (number, line))
            words[1], words[2] = scaled(words[1]), scaled(words[2])
            line = " ".join(words) + "\n"
            rows["M%d" % metal] = rows.get("M%d" % metal, 0) + 1
        lines.append(line)
    missing = sorted(set(SCALED_LAYERS) - set(rows))
    if missing:
        raise ValueError("the rules have no tables for %s" % ", ".join(missing))
    return "".join(lines), rows


def derive(platform, out, keep):
    platform = os.path.abspath(platform)
    written = {}

    for name in sorted(os.listdir(os.path.join(platform, "lib", "NLDM"))):
        if re.search(r"\.lib(\.gz)?$", name):
            relative = os.path.join("lib", "NLDM", name)
            text = read_text(os.path.join(platform, relative))
            new, removed = filter_liberty(text, keep)
            if removed:
                written[relative] = (new, {"removed": removed})

    for name in sorted(os.listdir(os.path.join(platform, "lef"))):
        if name.endswith(".lef"):
            relative = os.path.join("lef", name)
            new, removed = filter_lef(read_text(os.path.join(platform, relative)), keep)
            if removed:
                written[relative] = (new, {"removed": removed})

    new, changes = scale_layer_rc(read_text(os.path.join(platform, "setRC.tcl")))
    written["setRC.tcl"] = (new, {"capacitance": changes})

    # Sign-off extracts every corner with this one file.
    new, rows = scale_rules(read_text(os.path.join(platform, "rcx_patterns.rules")))
    written["rcx_patterns.rules"] = (new, {"scaled_rows": rows})

    # Clear only a folder this script made, to avoid removing a wrong path.
    if os.path.lexists(out):
        if os.listdir(out) and not os.path.exists(os.path.join(out, "manifest.json")):
            raise SystemExit("%s exists and holds no manifest.json; not cleared" % out)
        shutil.rmtree(out)

    # Folders that hold a written file are made, every other entry is linked.
    folders = set()
    for path in written:
        folder = os.path.dirname(path)
        while folder:
            folders.add(folder)
            folder = os.path.dirname(folder)
    linked = []
    for here, dirs, files in os.walk(platform):
        relative = os.path.relpath(here, platform)
        relative = "" if relative == "." else relative
        os.makedirs(os.path.join(out, relative), exist_ok=True)
        for name in sorted(dirs + files):
            path = os.path.join(relative, name)
            if path in written or path in folders:
                continue
            os.symlink(os.path.join(platform, path), os.path.join(out, path))
            linked.append(path)
        dirs[:] = [name for name in dirs if os.path.join(relative, name) in folders]

    entries = []
    for path, (text, facts) in sorted(written.items()):
        write_text(os.path.join(out, path), text)
        entry = {"path": path, "source_sha256": sha256(os.path.join(platform, path)),
                 "sha256": sha256(os.path.join(out, path))}
        entry.update(facts)
        entries.append(entry)

    manifest = {
        "platform": platform,
        "banned_cells": BANNED.pattern,
        "kept_banned_cells": sorted(keep),
        "capacitance_scale": {"layers": sorted(SCALED_LAYERS), "factor": str(SCALE)},
        "written": entries,
        "linked": sorted(linked),
    }
    with open(os.path.join(out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    return manifest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default=os.path.join(ROOT, "build", "kit_update"))
    parser.add_argument("--platform", default=DEFAULT_PLATFORM)
    # Leaves a banned cell in, to show that the test catches it
    parser.add_argument("--keep", action="append", default=[], metavar="CELL")
    args = parser.parse_args()

    manifest = derive(args.platform, args.out, set(args.keep))
    for entry in manifest["written"]:
        if "removed" in entry:
            print("%-55s %d cells removed" % (entry["path"], len(entry["removed"])))
        elif "capacitance" in entry:
            for layer, (old, new) in sorted(entry["capacitance"].items()):
                print("%-55s %s capacitance %s -> %s" % (entry["path"], layer, old, new))
        else:
            for layer, count in sorted(entry["scaled_rows"].items()):
                print("%-55s %s %d rows scaled" % (entry["path"], layer, count))
    print("%d written, %d linked, in %s" % (len(manifest["written"]), len(manifest["linked"]), args.out))
    if args.keep:
        print("warning: banned cells kept: %s" % " ".join(sorted(args.keep)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
