#!/usr/bin/env python3
"""Signal pin places of a routed DEF, for flow/pins.tcl: pin_places.py DEF OUT [SOURCE]"""

import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: pin_places.py DEF OUT [SOURCE]")
def_file, out_file = sys.argv[1:3]
source = sys.argv[3] if len(sys.argv) == 4 else def_file

units = None
pins = []
current = None
inside = False
with open(def_file) as handle:
    for number, line in enumerate(handle, 1):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match[1])
        if line.startswith("PINS"):
            inside = True
            continue
        if line.startswith("END PINS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) \+ NET \S+( \+ SPECIAL)?", line)
        if match:
            current = None if match[2] else {"name": match[1]}
            continue
        if current is None:
            continue
        match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            if "layer" in current:
                sys.exit(f"pin places: pin {current['name']} has two shapes, line {number}")
            current["layer"] = match[1]
            current["box"] = [int(value) for value in match.groups()[1:]]
            continue
        match = re.match(r"\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
        if match:
            if match[4] != "N" or "box" not in current:
                sys.exit(f"pin places: pin {current['name']} is not a single shape in N, line {number}")
            x0, y0, x1, y1 = current["box"]
            x, y = int(match[2]), int(match[3])
            pins.append((current["name"], current["layer"], (x + x0) / units, (y + y0) / units,
                         (x + x1) / units, (y + y1) / units))
            current = None
if units is None or not pins:
    sys.exit(f"pin places: no units or no signal pins in {def_file}")

with open(out_file, "w") as out:
    out.write(f"# written by scripts/pin_places.py from {source}\n")
    out.write("# pin layer x_min y_min x_max y_max, in um\n")
    for name, layer, x0, y0, x1, y1 in pins:
        out.write(f"{name} {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
print(f"pin places: {len(pins)} signal pins")
