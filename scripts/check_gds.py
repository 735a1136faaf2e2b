# Streamed GDS read back against its routed DEF, in KLayout

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya


# KLayout ends a script quietly with status 0 on sys.exit(message), so every
# failure prints its line and exits with a number.
def fail(reason):
    print(f"check_gds: FAIL {reason}", flush=True)
    sys.exit(1)


def microns(corners, scale):
    x1, y1, x2, y2 = (value * scale for value in corners)
    return f"({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um"


# inputs
for name in ("design", "gds", "def_file", "lyt", "tech_lef"):
    if name not in globals():
        fail(f"no -rd {name}= given")
for path in (gds, def_file, lyt, tech_lef):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# layer map
# The DEF reader of the .lyt writes wires and via geometry on the drawing
# purpose, under the names and numbers of its own layer map.
technology = ElementTree.parse(lyt).getroot()
map_text = technology.findtext("reader-options/lefdef/layer-map") or ""
layer_numbers = {}
for purpose, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", map_text):
    layer_numbers.setdefault(purpose, (int(number), int(datatype)))
if not layer_numbers:
    fail(f"no LEF/DEF layer map in {lyt}")
via_prefix = technology.findtext("reader-options/lefdef/via-cellname-prefix")
if not via_prefix:
    fail(f"no via cell prefix in {lyt}")

# vias of the technology LEF
via_layers = {}
with open(tech_lef) as lef:
    via_name = None
    for line in lef:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "VIA" and len(fields) > 1:
            via_name = fields[1]
            via_layers[via_name] = set()
        elif via_name and fields[0] == "END":
            via_name = None
        elif via_name and fields[0] == "LAYER":
            via_layers[via_name].add(fields[1])
        elif via_name and fields[0] == "LAYERS":
            via_layers[via_name].update(fields[1:4])

# DEF
# Only UNITS, DIEAREA, VIAS and the wiring of SPECIALNETS and NETS are read,
# token by token. A token that fits no wiring statement stops the check.
units = None
die = None
closed = False
wire_layers = set()
used_vias = set()
orients = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
section = None
state = "outside"
previous = None
skip = 0
resume = None
wiring = None

with open(def_file) as stream:
    for line_number, line in enumerate(stream, 1):
        fields = line.split()
        if not fields:
            continue

        if section is None:
            keyword = fields[0]
            if keyword == "UNITS":
                if len(fields) != 5 or fields[1:3] != ["DISTANCE", "MICRONS"] or not fields[3].isdigit():
                    fail(f"{def_file}, line {line_number}: unread UNITS statement")
                units = int(fields[3])
            elif keyword == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2 or fields[-1] != ";":
                    fail(f"{def_file}, line {line_number}: unread DIEAREA statement")
                xs = [int(x) for x, y in points]
                ys = [int(y) for x, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword in ("VIAS", "SPECIALNETS", "NETS"):
                section = keyword
                state = "outside"
            elif fields[:2] == ["END", "DESIGN"]:
                closed = True
            continue

        if fields[0] == "END" and fields[1:2] == [section]:
            if state != "outside" or skip:
                fail(f"{def_file}, line {line_number}: END {section} inside a statement")
            section = None
            continue

        # vias of the DEF
        if section == "VIAS":
            for token in fields:
                if state == "name":
                    via_name = token
                    via_layers[via_name] = set()
                    state = "outside"
                elif skip:
                    via_layers[via_name].add(token)
                    skip -= 1
                elif token == "-":
                    state = "name"
                elif previous == "+" and token in ("LAYERS", "RECT", "POLYGON"):
                    skip = 3 if token == "LAYERS" else 1
                previous = token
            continue

        # wiring of SPECIALNETS and NETS
        for token in fields:
            if skip:
                skip -= 1
                if not skip:
                    state = resume

            elif state == "outside":
                if token == "+":
                    state, wiring = "keyword", None

            elif state == "keyword":
                if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON"):
                    state = "layer"
                elif token == "SHIELD":
                    skip, resume = 1, "layer"
                elif token == "VIA":
                    state = "via"
                elif token in ("SHAPE", "STYLE", "MASK") and wiring:
                    skip, resume = 1, wiring
                else:
                    state = "outside"

            elif state == "layer":
                wire_layers.add(token)
                state = "wire"

            elif state == "wire":
                if token == "(":
                    state = "point"
                elif token == "+":
                    state, wiring = "keyword", "wire"
                elif token == "NEW":
                    state = "layer"
                elif token == ";":
                    state = "outside"
                elif token in ("TAPERRULE", "STYLE"):
                    skip, resume = 1, "wire"
                elif token != "TAPER" and not token.isdigit():
                    fail(f"{def_file}, line {line_number}: unread wiring token {token}")

            elif state == "point":
                if token == ")":
                    state = "after point"

            elif state == "via":
                used_vias.add(token)
                state = "after point"

            elif state == "after point":
                if token == "(":
                    state = "point"
                elif token == "+":
                    state, wiring = "keyword", "after point"
                elif token == "NEW":
                    state = "layer"
                elif token == ";":
                    state = "outside"
                elif token == "MASK":
                    skip, resume = 1, "after point"
                elif not (token in orients or token in ("RECT", "VIRTUAL", "DO", "BY", "STEP") or token.isdigit()):
                    used_vias.add(token)

if not closed:
    fail(f"{def_file}: no END DESIGN, so it may be cut short")
if units is None:
    fail(f"{def_file}: no UNITS DISTANCE MICRONS")
if die is None:
    fail(f"{def_file}: no DIEAREA")
if not wire_layers:
    fail(f"{def_file}: no routed wires in SPECIALNETS or NETS")

routing_layers = set(wire_layers)
for via_name in used_vias:
    if via_name not in via_layers:
        fail(f"via {via_name} of {def_file} is defined neither in its VIAS nor in {tech_lef}")
    routing_layers |= via_layers[via_name]
for name in routing_layers:
    if f"{name}.drawing" not in layer_numbers:
        fail(f"layer {name} of {def_file} has no {name}.drawing in the layer map of {lyt}")

# GDS
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds}: does not read, {error}")

# top cell
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds}: {len(tops)} top cells ({' '.join(sorted(cell.name for cell in tops))}), not one")
top = tops[0]
if top.name != design:
    fail(f"{gds}: top cell is {top.name}, not {design}")

# outline
# The die is taken to the GDS grid and compared there, with one database
# unit of slack for the rounding of a DEF on a finer grid than the GDS (2000
# units per micron on 0.001 um). At 1000 units per micron the two agree exactly.
dbu = layout.dbu
die_grid = [round(value / units / dbu) for value in die]
box = top.bbox()
bbox_grid = [box.left, box.bottom, box.right, box.top]
bbox_text = microns(bbox_grid, dbu)
die_text = microns(die, 1 / units)
if any(abs(found - wanted) > 1 for found, wanted in zip(bbox_grid, die_grid)):
    fail(f"{gds}: top cell bbox {bbox_text} differs from DIEAREA {die_text} by more than 1 dbu ({dbu} um)")

# routing layers
# Only the top's own shapes and its via cells count. The cells' and SRAMs'
# layouts carry li1 to met4 too and would hide a routing layer that was lost.
routing_cells = [top] + [layout.cell(index) for index in top.each_child_cell()
                         if layout.cell(index).name.startswith(via_prefix)]
ordered = sorted(routing_layers, key=lambda name: layer_numbers[f"{name}.drawing"])
missing = []
for name in ordered:
    number, datatype = layer_numbers[f"{name}.drawing"]
    index = layout.find_layer(number, datatype)
    shapes = 0 if index is None else sum(cell.shapes(index).size() for cell in routing_cells)
    if shapes == 0:
        missing.append(f"{name} ({number}/{datatype})")
found = len(ordered) - len(missing)
if missing:
    fail(f"{gds}: no routing shapes on {', '.join(missing)}, {found} of {len(ordered)} routing layers found")

print(f"check_gds: PASS {gds}: top cell {top.name}, bbox {bbox_text}, die {die_text}, "
      f"{found} of {len(ordered)} routing layers found ({' '.join(ordered)})")
