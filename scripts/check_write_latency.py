#!/usr/bin/env python3
"""Full-row write latency against the requirement's limit; signoff/pending holds a miss open as write-latency.top.full_row."""

import argparse
import re
import sys

from pending import Pending

KEY = "write-latency.top.full_row"
TERMS = ("j-1", "R_earlier", "W_credit", "D_capture", "D_rmw", "N_reads", "N_rmw", "N_lower")
OVER = re.compile(r"^LATENCY over limit: W - A (\d+), bank (\d+) row (\d+), A (\d+), I (\d+), W (\d+), "
                  + ", ".join(rf"{re.escape(term)} \d+" for term in TERMS) + "$")
SUMMARY = {
    "limit": re.compile(r"^LATENCY limit: (\d+) cycles, (\d+) of (\d+) full-row rounds above, worst (-?\d+)$"),
    "idle": re.compile(r"^LATENCY idle bank: (-?\d+) cycles \((\d+) rounds\)$"),
    "behind": re.compile(r"^LATENCY behind an 8-round warp, no reads: (-?\d+) cycles$"),
}


def fail(text):
    print(f"write-latency: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulator log of the write-latency testbench")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    try:
        pending = Pending(args.pending, "write-latency.")
    except (OSError, ValueError) as error:
        fail(f"cannot read the pending list: {error}")
    try:
        with open(args.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"cannot read the log: {error}")

    # Simulator and the testbench's own checks
    exits = [line for line in lines if line.startswith("SIM EXIT ")]
    if exits != ["SIM EXIT 0"]:
        fail(f"the simulator ended with {exits[-1] if exits else 'no exit line'}")
    verdicts = [line for line in lines if re.match(r"^LATENCY (PASS|FAIL)", line)]
    if not verdicts or verdicts[-1] != "LATENCY PASS":
        fail(f"the testbench ended with {verdicts[-1] if verdicts else 'no verdict'}")

    # Summary and every round above the limit
    found = {}
    for name, pattern in SUMMARY.items():
        matches = [pattern.match(line) for line in lines if pattern.match(line)]
        if len(matches) != 1:
            fail(f"{len(matches)} summary lines '{name}' in the log, not one")
        found[name] = [int(value) for value in matches[0].groups()]
    limit, above, rounds, worst = found["limit"]
    idle, idle_rounds = found["idle"]
    behind = found["behind"][0]
    over = []
    for line in lines:
        if not line.startswith("LATENCY over"):
            continue
        if not (match := OVER.match(line)):
            fail(f"unparsed line '{line}'")
        latency, written, accepted = int(match[1]), int(match[6]), int(match[4])
        if latency != written - accepted or latency <= limit:
            fail(f"line '{line}' does not give a round above {limit} cycles")
        over.append(latency)
    if len(over) != above or (over and max(over) != worst) or not rounds:
        fail(f"the summary gives {above} of {rounds} rounds above the limit and worst {worst}, "
             f"the log lists {len(over)}")

    print(f"write-latency: {rounds} full-row rounds, {above} above {limit} cycles, worst {worst}")
    print(f"write-latency: {idle} cycles through an idle bank ({idle_rounds} rounds), "
          f"{behind} behind an 8-round warp with no reads")

    # Pending list
    held = above and pending.listed(KEY)
    stale = pending.stale()
    for key in stale:
        print(f"write-latency: {args.pending} lists {key}, but nothing under it misses; remove the row")
    if above and not held:
        fail(f"{above} of {rounds} full-row rounds above {limit} cycles, and {args.pending} does not list {KEY}")
    if stale:
        fail(f"{args.pending} has rows that hold nothing open")
    if above:
        print(f"write-latency: OPEN ({above} of {rounds} above {limit} cycles, listed in {args.pending} as {KEY})")
    else:
        print(f"write-latency: PASS ({rounds} full-row rounds within {limit} cycles)")


if __name__ == "__main__":
    main()
