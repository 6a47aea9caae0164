#!/usr/bin/env python3
"""What-if slack against its aim above 0; signoff/pending holds a miss open as what-if.LEVEL.setup or .hold."""

import argparse
import re
import sys

from pending import Pending

SECTION = re.compile(r"^(setup|hold) at (\S+)$")
GROUP = re.compile(r"^(\S.*?)\s+(-?\d+(?:\.\d+)?)$")
FLAT = re.compile(r"^(setup|hold) worst slack (?:max|min) (\S+)$", re.M)
FLAT_CORNER = re.compile(r"^flat timing of \S+, mode (\S+), corner (\S+)$", re.M)


def level_slacks(path):
    """(check, where, slack) for each clock group of a level timed alone."""
    slacks, section, sections = [], None, {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            if (found := SECTION.match(line)):
                section = f"{found[1]} at {found[2]}"
                sections[section] = 0
                continue
            if not line or line.startswith(("what-if timing of", "Group", "---")):
                continue
            found = GROUP.match(line)
            if not section or not found:
                raise ValueError(f"unparsed line '{line}'")
            check, corner = section.split(" at ")
            slacks.append((check, f"{found[1]} at {corner}", float(found[2])))
            sections[section] += 1
    for check in ("setup", "hold"):
        if not any(name.startswith(check) for name in sections):
            raise ValueError(f"no {check} section")
    if (empty := [name for name, count in sections.items() if not count]):
        raise ValueError(f"no slack under {', '.join(empty)}")
    return slacks


def flat_slacks(path):
    with open(path) as report:
        text = report.read()
    corner = FLAT_CORNER.search(text)
    found = dict(FLAT.findall(text))
    if not corner or set(found) != {"setup", "hold"}:
        raise ValueError("no corner, or no worst setup and hold slack")
    return [(check, f"flat {corner[1]} at {corner[2]}", float(found[check])) for check in ("setup", "hold")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="what-if report of the partition alone")
    parser.add_argument("--top", required=True, help="what-if report of the top alone")
    parser.add_argument("--flat", nargs="+", required=True, help="flat what-if reports, which count as the top's")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    try:
        pending = Pending(args.pending, "what-if.")
    except (OSError, ValueError) as error:
        print(f"what-if: FAIL, cannot read the pending list: {error}")
        return 1

    rows, failed, held = [], 0, 0
    sources = [("partition", args.partition, level_slacks), ("top", args.top, level_slacks)]
    sources += [("top", path, flat_slacks) for path in args.flat]
    for level, path, read in sources:
        try:
            slacks = read(path)
        except (OSError, ValueError) as error:
            rows.append((level, "report", path, "missing", f"FAIL {error}"))
            failed += 1
            continue
        for check, where, slack in slacks:
            key = f"what-if.{level}.{check}"
            if slack > 0:
                result = "pass"
            elif pending.listed(key):
                result = f"open {key}"
                held += 1
            else:
                result = f"FAIL {key}"
                failed += 1
            rows.append((level, check, where, f"{slack:+.1f} ps", result))

    header = ("level", "check", "where", "slack", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # Rows that hold nothing open
    stale = pending.stale()
    for key in stale:
        print(f"what-if: {args.pending} lists {key}, but nothing under it misses; remove the row")

    failed += len(stale)
    if failed:
        print(f"what-if: FAIL ({failed} failed, {held} open, of {len(rows)})")
        return 1
    if held:
        print(f"what-if: OPEN ({held} of {len(rows)} open, listed in {args.pending})")
    else:
        print(f"what-if: PASS ({len(rows)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
