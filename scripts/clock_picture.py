# Picture of the clock trees of a DEF over its die and macros, drawn in KLayout

import pya

if "title" not in globals():
    title = "clock trees"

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


# design
# A net is kept as its driver (instance and pin, or PIN for a port) and loads.
components = {}
ports = {}
nets = {}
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
                    components[words[1]] = (words[2], *location(words))
        elif words[:1] == ["PINS"]:
            for words in statements(design):
                if location(words):
                    ports[words[1]] = location(words)[:2]
        elif words[:1] == ["NETS"]:
            for words in statements(design):
                pins = []
                for at, word in enumerate(words):
                    if word == "(":
                        pins.append((words[at + 1], words[at + 2]))
                nets[words[1]] = pins


def center(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DPoint(x + width / 2, y + height / 2)


def box_of(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# The tree is walked from each clock port: a buffer passes the clock on
# from A to X, a gate from CLK to GCLK, every other load is a sink.
outputs = {"X": "A", "GCLK": "CLK"}
net_of_output = {}
for net, pins in nets.items():
    for instance, pin in pins:
        if pin in outputs and instance in components:
            net_of_output[instance] = net

clock_ports = [name.strip() for name in clocks.split()]
kinds = {}
drawn = []
for port in clock_ports:
    port_net = next((net for net, pins in nets.items() if ("PIN", port) in pins), None)
    if port_net is None:
        raise RuntimeError(f"{def_file}: no net on clock port {port}")
    front = [(port_net, pya.DPoint(*ports[port]), None, False)]
    while front:
        following = []
        for net, source, driver, gated in front:
            loads = [(instance, pin) for instance, pin in nets[net] if instance != "PIN" and (instance, pin) != driver]
            leaf = False
            for instance, pin in loads:
                master = components[instance][0]
                passes = outputs.get("GCLK" if "dlclkp" in master else "X") == pin and instance in net_of_output
                if passes and ("buf" in master or "dlygate" in master or "dlclkp" in master):
                    kinds[instance] = "gate" if "dlclkp" in master else "buffer"
                    following.append((net_of_output[instance], center(instance),
                                      (instance, "GCLK" if "dlclkp" in master else "X"), gated or "dlclkp" in master))
                else:
                    leaf = True
                drawn.append((source, center(instance), gated, leaf))
            if driver and kinds.get(driver[0]) == "buffer":
                kinds[driver[0]] = "leaf" if leaf else "buffer"
        front = following
gates = [name for name, kind in kinds.items() if kind == "gate"]
leaves = [name for name, kind in kinds.items() if kind == "leaf"]
trunk = [name for name, kind in kinds.items() if kind == "buffer"]
if not trunk or not leaves:
    raise RuntimeError(f"{def_file}: {len(trunk)} trunk and {len(leaves)} leaf buffers behind {clocks}, no tree")

# colours
macro_color = 0xe3e9ee
macro_frame = 0x4a6278
leaf_wire = 0xb8d8b0
trunk_wire = 0x1f5fbf
gate_wire = 0xd03020
gated_leaf_wire = 0xf0b0a8
leaf_color = 0x2e8b3e
trunk_color = 0x1f5fbf
gate_color = 0xd03020
ink = 0x202020

image_width = 1100
margin = 22
row_pitch = 24
scale = die.width() / (image_width - 2 * margin)
legend_height = 3 * row_pitch + margin
view_box = pya.DBox(die.left - margin * scale, die.bottom - legend_height * scale,
                    die.right + margin * scale, die.top + margin * scale)
image_height = round(view_box.height() / scale)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("CLOCKS")
layers = []


def layer(fill, frame=None, width=1):
    layers.append((len(layers) + 1, fill, frame if frame is not None else fill, width))
    return top.shapes(layout.layer(len(layers), 0))


# macros and die
shapes = layer(macro_color, macro_frame, 2)
for name, (master, x, y, orient) in components.items():
    if not master.startswith("sky130_fd_sc_hd__"):
        shapes.insert(box_of(name))
edge = 2 * scale
layer(ink).insert(pya.Region(die.to_itype(layout.dbu)) - pya.Region(die.enlarged(-edge, -edge).to_itype(layout.dbu)))

# wires, drawn as straight lines from each driver to its loads
# Wires behind a gate are drawn in its colour, leaf wires thinner.
leaf_lines = layer(leaf_wire)
gated_leaf_lines = layer(gated_leaf_wire)
trunk_lines = layer(trunk_wire)
gate_lines = layer(gate_wire)
for source, target, gated, leaf in drawn:
    if leaf:
        shapes = gated_leaf_lines if gated else leaf_lines
    else:
        shapes = gate_lines if gated else trunk_lines
    shapes.insert(pya.DPath([source, target], (1.0 if leaf else 2.5) * scale))

# cells, each a square a few pixels wide
for names, color, size in ((leaves, leaf_color, 3), (trunk, trunk_color, 5), (gates, gate_color, 10)):
    shapes = layer(color, ink if size > 5 else color)
    for name in names:
        half = size / 2 * scale
        shapes.insert(pya.DBox(center(name) - pya.DVector(half, half), center(name) + pya.DVector(half, half)))

# legend
texts = layer(ink, width=0)
swatches = layer(ink)
entries = [(trunk_color, f"trunk buffers ({len(trunk)})"), (gate_color, f"gates, gated wires ({len(gates)})"),
           (leaf_color, f"leaf buffers ({len(leaves)})")]
for index, (color, string) in enumerate(entries):
    x = die.left + index * die.width() / 3
    y = die.bottom - 1.5 * row_pitch * scale
    layer(color).insert(pya.DBox(x, y - 7 * scale, x + 14 * scale, y + 7 * scale))
    text = pya.DText(string, x + 20 * scale, y)
    text.valign = 1
    texts.insert(text)
text = pya.DText(f"{title}, die {die.width():.0f} x {die.height():.0f} um", die.left, die.bottom - 2.7 * row_pitch * scale)
text.valign = 1
texts.insert(text)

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
print(f"{out}: {len(trunk)} trunk buffers, {len(gates)} gates, {len(leaves)} leaf buffers, {len(drawn)} connections")
