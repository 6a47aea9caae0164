#!/usr/bin/env python3
"""Checks the flat timing reports: every one present, with setup and hold slack and TNS, none negative."""

import re
import sys

FIGURES = {
    "setup wns": re.compile(r"^setup worst slack max (\S+)", re.M),
    "setup tns": re.compile(r"^setup tns max (\S+)", re.M),
    "hold wns": re.compile(r"^hold worst slack min (\S+)", re.M),
    "hold tns": re.compile(r"^hold tns min (\S+)", re.M),
}


def main():
    if len(sys.argv) < 2:
        print("check_flat_timing: no reports given")
        return 1
    failures = []
    print(f"{'report':32} {'setup wns':>10} {'setup tns':>10} {'hold wns':>10} {'hold tns':>10}")
    for path in sys.argv[1:]:
        try:
            text = open(path).read()
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
            continue
        values = {}
        for name, pattern in FIGURES.items():
            found = pattern.search(text)
            if not found:
                failures.append(f"{path}: no {name}")
                continue
            try:
                values[name] = float(found.group(1))
            except ValueError:
                failures.append(f"{path}: {name} reads {found.group(1)}")
        print(f"{path.split('/')[-1]:32} " + " ".join(
            f"{values[name]:10.1f}" if name in values else f"{'-':>10}" for name in FIGURES))
        for name, value in values.items():
            if value < 0:
                failures.append(f"{path}: {name} {value:.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("flat timing: every mode and corner met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
