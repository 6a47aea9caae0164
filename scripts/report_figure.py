#!/usr/bin/env python3
"""Print one figure of a sign-off report.json; fail if the report or the figure is missing."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: report_figure.py REPORT.json FIGURE")
path, figure = sys.argv[1:]
try:
    with open(path) as handle:
        figures = json.load(handle)["figures"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"report_figure: cannot read figures of {path}: {error}")
if not isinstance(figures.get(figure), (int, float)):
    sys.exit(f"report_figure: {path} has no figure {figure}")
print(figures[figure])
