#!/usr/bin/env python3
"""Track use of the top's spine across a vertical cut, from the first global route's guides."""

import argparse
import re
import sys
from collections import defaultdict

HORIZONTAL = ("M2", "M4", "M6")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--west-of-centre", type=float, default=10.0, help="distance of the cut from the centre, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    block_text = open(args.block_lef).read()
    block = re.search(r"MACRO (\S+)", block_text).group(1)
    height = float(re.search(r"SIZE [\d.]+ BY ([\d.]+)", block_text).group(1)) * dbu

    # spine between the two rows of blocks
    rows = sorted({int(y) for y in re.findall(rf"- \S+ {block} \+ \w+ \( -?\d+ (-?\d+) \)", text)})
    if len(rows) != 2:
        print(f"expected two rows of {block}, found {len(rows)}", file=sys.stderr)
        return 1
    spine_low, spine_high = rows[0] + height, rows[1]

    # guides of horizontal layers in the spine, as spans of x
    spans = defaultdict(list)
    net = None
    gcell = None
    for line in open(args.guide_file):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            xlo, ylo, xhi, yhi = (int(w) for w in words[:4])
            gcell = min(gcell or xhi - xlo, xhi - xlo, yhi - ylo)
            if words[4] in HORIZONTAL and spine_low <= ylo and yhi <= spine_high:
                spans[(net, words[4], ylo)].append((xlo, xhi))
    guides = {key: {c for xlo, xhi in value for c in range(xlo // gcell, (xhi - 1) // gcell + 1)}
              for key, value in spans.items()}
    cut = (die[0] + die[2]) / 2 - args.west_of_centre * dbu
    column = int(cut // gcell)

    crossings = defaultdict(int)
    for (net, layer, _), columns in guides.items():
        if column - 1 in columns and column in columns:
            crossings[layer] += 1

    tracks = defaultdict(int)
    for start, count, step, layer in re.findall(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        if layer in HORIZONTAL:
            start, count, step = int(start), int(count), int(step)
            tracks[layer] += sum(1 for i in range(count) if spine_low <= start + i * step <= spine_high)

    print(f"cut at x = {column * gcell / dbu:.2f} um, spine {spine_low / dbu:.2f} to {spine_high / dbu:.2f} um")
    print(f"{'layer':6} {'wires':>7} {'tracks':>7} {'use':>6}")
    for layer in HORIZONTAL:
        use = crossings[layer] / tracks[layer] if tracks[layer] else 0
        print(f"{layer:6} {crossings[layer]:7d} {tracks[layer]:7d} {100 * use:5.1f}%")
    total_wires, total_tracks = sum(crossings.values()), sum(tracks[l] for l in HORIZONTAL)
    print(f"{'all':6} {total_wires:7d} {total_tracks:7d} {100 * total_wires / total_tracks:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
