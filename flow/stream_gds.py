# Routed DEF to GDS with the cells' and macros' own layouts, in KLayout

import os
import re
import sys

import pya

lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = gds.split()

# technology
# The template's LEF list names a merged LEF beside the DEF, and KLayout
# drops every signal via with only a warning when that file is missing.
# The run-time copy names the flow's own LEFs by absolute path.
with open(lyt) as template:
    text = template.read()
lef_entries = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lef_entries, text, count=1)
text = re.sub(r"<base-path>.*?</base-path>",
              lambda match: f"<base-path>{os.path.dirname(os.path.abspath(lyt))}</base-path>", text, count=1)
os.makedirs(os.path.dirname(os.path.abspath(tech)), exist_ok=True)
with open(tech, "w") as copy:
    copy.write(text)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

# design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"stream_gds: no cell {design} in {def_file}")
    sys.exit(1)

# cell layouts
# The DEF reader makes each master from its LEF. Those are emptied, apart
# from the vias, and the GDS files then fill them under the same names.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and not cell.name.startswith("VIA_") and cell.cell_index() != top.cell_index()]
if missing:
    print(f"stream_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

# pin shapes
# The top's pins come out on the pin datatype (16) alone, and the kit's
# KLayout deck counts only drawing (20) as metal, so wires seem to stop
# short of them. Each pin shape is copied to drawing.
pin_layers = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
copied = 0
for name, number in pin_layers.items():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)

# write
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
# no time of writing in the headers, so a GDS of the same layout is the same file
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"stream_gds: wrote {out}, {top.child_instances()} instances, {copied} pin shapes copied to drawing")
