#!/usr/bin/env python3
"""Power by part and by unit from a sign-off run: power_report.py SIGNOFF_DIR [--label NAME]"""

import argparse
import collections
import json
import os
import re
import sys

PARTS = ["clock", "sequential", "combinational", "macro", "leakage"]

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir")
parser.add_argument("--label", default="")
args = parser.parse_args()

report_file = os.path.join(args.signoff_dir, "report.json")
table_file = os.path.join(args.signoff_dir, "power", "instances.tsv")
for path in (report_file, table_file):
    if not os.path.isfile(path):
        sys.exit(f"power report: no {path}")
figures = json.load(open(report_file))["figures"]
missing = [name for name in ["power_mw"] + [f"{part}_power_mw" for part in PARTS] if name not in figures]
if missing:
    sys.exit(f"power report: figures missing from {report_file}: {', '.join(missing)}")

# instances by unit
# Synthesis flattens the hierarchy, so only registers, gates and macros keep
# their unit's name. The rest is split by the kind of cell.
units = collections.Counter()
counts = collections.Counter()
with open(table_file) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        sys.exit(f"power report: unexpected header in {table_file}")
    total_column = header.index("total_w")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            sys.exit(f"power report: line {number} of {table_file} unparsed")
        name, cell = fields[0], fields[1]
        watts = float(fields[total_column])
        match = re.match(r"(u_[a-z0-9_]+)\.", name)
        if name.startswith(("spare_", "clkspare_")):
            unit = "spares, ties, leaf buffers"
        elif match:
            unit = match[1]
        elif re.search(r"__(clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)", cell):
            unit = "clock, delay and hold buffers"
        elif re.search(r"__(fill|tap|decap|diode)", cell):
            unit = "fill, taps, decap, diodes"
        else:
            unit = "other logic and buffers"
        units[unit] += watts * 1e3
        counts[unit] += 1

listed = sum(units.values())
print(f"power {args.label}: {figures['power_mw']:.2f} mW")
print("part           mW")
for part in PARTS:
    print(f"{part:14s} {figures[part + '_power_mw']:7.2f}")
print(f"instances sum  {listed:7.2f} (the macros' fixed share, {figures['power_mw'] - listed:.2f} mW, is not in the table)")
print()
print(f"{'unit':32s} {'cells':>7s} {'mW':>8s}")
for unit, watts in sorted(units.items(), key=lambda item: -item[1]):
    print(f"{unit:32s} {counts[unit]:7d} {watts:8.3f}")
