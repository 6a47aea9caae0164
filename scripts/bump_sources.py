#!/usr/bin/env python3
"""Supply bumps of the top over its M9 straps, printed as sign-off's power sources.

Each rail gets a grid of bumps on its straps at about the given pitch, the ground grid
offset by half a pitch both ways, and each bump feeds its strap at a few points under the pad.
"""

import argparse
import re
import sys


def stripes(def_text, net, layer):
    block = re.search(rf"^\s*- {net} .*?;\s*$", def_text, re.M | re.S)
    if not block:
        return []
    found = set()
    for width, x1, y1, x2, y2 in re.findall(
            rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block.group(0)):
        if x1 == x2:
            found.add((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2))))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--points", type=int, default=3, help="feed points a bump")
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    grids = {}
    for index, net in enumerate(("VDD", "VSS")):
        straps = stripes(special, net, args.layer)
        if not straps:
            print(f"bump_sources: no vertical {args.layer} straps on {net}", file=sys.stderr)
            return 1
        shift = index * args.pitch / 2
        low, high = straps[0][1] / dbu, straps[0][2] / dbu
        rows = []
        y = low + args.pad / 2 + shift
        while y + args.pad / 2 <= high:
            rows.append(y)
            y += args.pitch
        every = max(1, round(args.pitch / ((straps[-1][0] - straps[0][0]) / dbu / (len(straps) - 1))))
        columns = straps[index % every::every]
        step = args.pad * 0.75 / max(args.points - 1, 1)
        points = []
        for strap in columns:
            for y in rows:
                for k in range(args.points):
                    along = y + (k - (args.points - 1) / 2) * step
                    points.append(f'["{args.layer}", {strap[0] / dbu:.3f}, {along:.3f}]')
        grids[net] = (len(columns) * len(rows), points)

    for net, (bumps, points) in grids.items():
        print(f"# {net}: {bumps} bumps at {args.pitch} um, {args.points} points under each {args.pad} um pad")
        print(f"sources.{net} = [")
        for start in range(0, len(points), 3):
            print("  " + ", ".join(points[start:start + 3]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
