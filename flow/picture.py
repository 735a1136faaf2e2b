# Picture of a placed or routed DEF, cells shaded by unit, drawn in KLayout

import re
import struct
import zlib

import pya

if "title" not in globals():
    title = "layout"

# cell sizes
sizes = {}
for path in lefs.split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None


# DEF statements of one section, each as a list of words
def statements(lines):
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []


def location(words):
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            at = words.index(keyword)
            return float(words[at + 2]) * dbu, float(words[at + 3]) * dbu, words[at + 5]
    return None


components = []
pins = []
with open(def_file) as design:
    for line in design:
        words = line.split()
        if words[:1] == ["UNITS"]:
            dbu = 1.0 / float(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = pya.DBox(float(words[2]) * dbu, float(words[3]) * dbu,
                           float(words[6]) * dbu, float(words[7]) * dbu)
        elif words[:1] == ["COMPONENTS"]:
            for words in statements(design):
                if location(words):
                    components.append((words[1].replace("\\", ""), words[2], *location(words)))
        elif words[:1] == ["PINS"]:
            for words in statements(design):
                if "SPECIAL" not in words and location(words):
                    pins.append((words[1].replace("\\", ""), *location(words)[:2]))
            break


# Synthesis flattens the hierarchy, so only registers and instances
# kept by name carry their unit as the first part of their name. The
# rest (logic, buffers, clock tree) have no unit and are drawn neutral.
# Spare cells (spare_*, clkspare_*) are drawn as one more unit.
def unit_of(name):
    # the spare pool of the base, drawn as a unit of its own
    if name.startswith(("spare_", "clkspare_")):
        return "spares"
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else None


physical = re.compile(r"sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_")
macros = []
cells = {}
for name, master, x, y, orient in components:
    if physical.match(master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if not master.startswith("sky130_fd_sc_hd__"):
        macros.append((unit_of(name) or name, box))
        continue
    cells.setdefault(unit_of(name), []).append(box)
if not macros or not cells:
    raise RuntimeError(f"{def_file}: {len(macros)} macros and {len(cells)} groups of cells placed")

# Cells of the memory units are few and sit at their macros, so they share
# one color and the macro labels name them.
memory_units = sorted(unit for unit, box in macros)
memory_cells = []
for unit in memory_units:
    memory_cells += cells.pop(unit, [])
neutral_cells = cells.pop(None, [])
units = sorted(cells, key=lambda unit: (-len(cells[unit]), unit))

# Kelly's colors of maximum contrast, without white, black and gray
palette = [0xf3c300, 0x875692, 0xf38400, 0xa1caf1, 0xbe0032, 0x008856, 0x0067a5,
           0xe68fac, 0x604e97, 0xf99379, 0xb3446c, 0x8db600, 0x882d17, 0xdcd300,
           0xf6a600, 0xc2b280, 0x654522, 0xe25822, 0x2b3d26]
if len(units) > len(palette):
    raise RuntimeError(f"{len(units)} units and only {len(palette)} colors")
memory_color = 0x4a6278
neutral_color = 0xd4d4d4
macro_color = 0xe3e9ee
ink = 0x202020

# picture geometry, in pixels
image_width = 1100
margin = 22
pin_band = 28
row_pitch = 24
columns = 4
scale = die.width() / (image_width - 2 * margin)
legend_rows = (len(units) + 2 + columns - 1) // columns
legend_height = (legend_rows + 2) * row_pitch + margin
view_box = pya.DBox(die.left - margin * scale, die.bottom - legend_height * scale,
                    die.right + margin * scale, die.top + (pin_band + margin / 2) * scale)
image_height = round(view_box.height() / scale)

# layout
# KLayout draws the layers in the order they are made, each over the last.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PICTURE")
layers = []


def layer(fill, frame=None, width=1):
    layers.append((len(layers) + 1, fill, frame if frame is not None else fill, width))
    return top.shapes(layout.layer(len(layers), 0))


def label(shapes, string, x, y, horizontal, vertical):
    text = pya.DText(string, x, y)
    text.halign = horizontal
    text.valign = vertical
    shapes.insert(text)


swatches = []


def legend(shapes, string):
    column, row = len(swatches) % columns, len(swatches) // columns
    x = die.left + column * die.width() / columns
    y = die.bottom - (row + 1.5) * row_pitch * scale
    size = 14 * scale
    shapes.insert(pya.DBox(x, y - size / 2, x + size, y + size / 2))
    swatches.append((string, x + size + 6 * scale, y))


# standard cells
shapes = layer(neutral_color)
for box in neutral_cells:
    shapes.insert(box)
for index, unit in enumerate(units):
    shapes = layer(palette[index])
    for box in cells[unit]:
        shapes.insert(box)
    legend(shapes, f"{unit} ({len(cells[unit])})")
shapes = layer(memory_color)
for box in memory_cells:
    shapes.insert(box)
legend(shapes, f"SRAM units ({len(memory_cells)})")
legend(layer(neutral_color), f"no unit prefix ({len(neutral_cells)})")

# macros and die
shapes = layer(macro_color, memory_color, 2)
for unit, box in macros:
    shapes.insert(box)
edge = 2 * scale
layer(ink).insert(pya.Region(die.to_itype(layout.dbu)) - pya.Region(die.enlarged(-edge, -edge).to_itype(layout.dbu)))

# pins
# Each pin is a short mark outside its edge of the die.
marks = layer(ink)
length, half = 5 * scale, 0.6 * scale
sides = {}
for name, x, y in pins:
    side = min((abs(x - die.left), "west"), (abs(x - die.right), "east"),
               (abs(y - die.top), "north"), (abs(y - die.bottom), "south"))[1]
    sides[name] = side
    if side == "west":
        marks.insert(pya.DBox(die.left - length, y - half, die.left, y + half))
    elif side == "east":
        marks.insert(pya.DBox(die.right, y - half, die.right + length, y + half))
    elif side == "north":
        marks.insert(pya.DBox(x - half, die.top, x + half, die.top + length))
    else:
        marks.insert(pya.DBox(x - half, die.bottom - length, x + half, die.bottom))

# unit labels
# Each unit of 500 cells or more is named where its cells are densest,
# on a white tag that overlaps neither a macro nor another tag.
character, text_height = 13 * scale, 20 * scale
bin_size = 40.0
taken = [box.enlarged(4 * scale, 4 * scale) for unit, box in macros]
tags = []
for unit in units:
    if len(cells[unit]) < 500:
        continue
    counts = {}
    for box in cells[unit]:
        key = (int(box.center().x // bin_size), int(box.center().y // bin_size))
        counts[key] = counts.get(key, 0) + 1
    scores = {}
    for (column, row) in counts:
        scores[column, row] = sum(counts.get((column + i, row + j), 0) for i in range(-2, 3) for j in range(-2, 3))
    for (column, row), score in sorted(scores.items(), key=lambda item: (-item[1], item[0])):
        center = pya.DPoint((column + 0.5) * bin_size, (row + 0.5) * bin_size)
        half = pya.DVector((len(unit) * character + 8 * scale) / 2, text_height / 2)
        tag = pya.DBox(center - half, center + half)
        if die.contains(tag.p1) and die.contains(tag.p2) and not any(tag.overlaps(other) for other in taken):
            taken.append(tag.enlarged(2 * scale, 2 * scale))
            tags.append((unit, tag))
            break
shapes = layer(0xffffff, ink, 1)
for unit, tag in tags:
    shapes.insert(tag)

# labels
# A text layer of width 0 hides the mark that KLayout puts at each text origin.
texts = layer(ink, width=0)
for unit, box in macros + tags:
    label(texts, unit, box.center().x, box.center().y, 1, 1)
for string, x, y in swatches:
    label(texts, string, x, y, 0, 1)
y = die.bottom - (legend_rows + 1.5) * row_pitch * scale
label(texts, f"{title}, die {die.width():.0f} x {die.height():.0f} um", die.left, y, 0, 1)
bar = 500
marks.insert(pya.DBox(die.right - bar, y - 2 * scale, die.right, y + 2 * scale))
label(texts, f"{bar} um", die.right - bar - 8 * scale, y, 2, 1)

# The buses on the north edge are labelled by AXI channel, each label
# moved east of its neighbour where they would touch. B is left out,
# since its few pins sit beside AW.
groups = {}
for name, x, y in pins:
    match = re.match(r"m_axi_(ar|aw|r|w)", name)
    if match and sides[name] == "north":
        groups.setdefault(f"AXI {match.group(1).upper()}", []).append(x)
free = die.left
for x, key in sorted((sum(points) / len(points), key) for key, points in groups.items()):
    x = max(x, free + len(key) * character / 2)
    label(texts, key, x, die.top + 8 * scale, 1, 2)
    free = x + (len(key) / 2 + 1) * character

# drawing
view = pya.LayoutView()
view.show_layout(layout, False)
for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                    ("text-font", "0"), ("default-font-size", "3"), ("text-lazy-rendering", "false")):
    view.set_config(name, value)
for number, fill, frame, width in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(out, image_width, image_height, 0, 2, 0, view_box, False)

# generator note
# The note goes in as PNG text chunks right after the header chunk.
notes = {"Title": title, "Software": f"flow/picture.py, {pya.Application.instance().version()}",
         "Comment": f"drawn from {def_file}"}
with open(out, "rb") as picture:
    data = picture.read()
chunks = b""
for keyword, text in notes.items():
    body = b"tEXt" + keyword.encode() + b"\0" + text.encode("latin-1")
    chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
header_end = 8 + 4 + 4 + 13 + 4
with open(out, "wb") as picture:
    picture.write(data[:header_end] + chunks + data[header_end:])
print(f"{out}: {image_width} x {image_height} px, {len(units)} units, "
      f"{sum(len(boxes) for boxes in cells.values())} cells in units, {len(memory_cells)} in SRAM units, "
      f"{len(neutral_cells)} without unit, {len(macros)} macros, {len(pins)} pins")
