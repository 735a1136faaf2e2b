#!/usr/bin/env python3
"""Hold a placed apricot_tnr DEF and the layout settings to the floorplan targets."""

import argparse
import os
import re
import sys

ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# interface pins and the die edge they belong on
PIN_SIDES = [
    (r"m_axi_(ar|r)", "north_read"),
    (r"m_axi_(aw|w|b)", "north_write"),
    (r"seq_|ring_in_|ring_clk$|ring_rst_n$", "west"),
    (r"ring_out_", "east"),
    (r"core_clk$|core_rst_n$|scan_|test_mode$", "south"),
]


def read_settings(path):
    settings = {}
    text = open(path).read()
    for name, value in re.findall(r"^set\s+(\w+)\s+(.+?)\s*$", text, re.M):
        value = value.strip()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_lef_macros(paths):
    """Sizes of every cell, and for blocks the sides that carry signal pins."""
    sizes, pin_sides = {}, {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if not re.search(r"CLASS\s+BLOCK", body):
                continue
            sides = set()
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.findall(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
                    x0, y0, x1, y1 = map(float, rect)
                    if x0 < 1.0:
                        sides.add("west")
                    if x1 > width - 1.0:
                        sides.add("east")
                    if y0 < 1.0:
                        sides.add("south")
                    if y1 > height - 1.0:
                        sides.add("north")
            pin_sides[name] = sides
    return sizes, pin_sides


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x), float(step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, status, float(x) / units, float(y) / units, orient))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        use = re.search(r"USE\s+(\S+)", entry)
        shape = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            box = None
            if shape and place.group(4) == "N":
                x0, y0, x1, y1 = (int(value) for value in shape.groups())
                box = tuple(round(value / units, 3) for value in (x + x0, y + y0, x + x1, y + y1))
            pins.append((name.group(1).replace("\\", ""), layer.group(1),
                         float(place.group(2)) / units, float(place.group(3)) / units,
                         use.group(1) if use else "SIGNAL", box))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)", nets.group(1))) if nets else set()
    return die, rows, components, pins, routed_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    lefs = [os.path.join(pdk, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
            os.path.join(pdk, "sky130_fd_sc_hd", "lef", "sky130_ef_sc_hd.lef")]
    lefs += [os.path.join(pdk, "sky130_sram_macros", "lef", name + ".lef")
             for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]
    sizes, pin_sides = read_lef_macros(lefs)
    die, rows, components, pins, routed_layers = read_def(args.def_file)

    failures = []
    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    # outline
    core_x0 = min(r[0] for r in rows)
    core_y0 = min(r[1] for r in rows)
    core_x1 = max(r[0] + r[2] * r[3] for r in rows)
    core_y1 = max(r[1] for r in rows) + settings["row_height"]
    core_w, core_h = core_x1 - core_x0, core_y1 - core_y0
    aspect = core_w / core_h
    check(abs(aspect - settings["aspect_ratio"]) < 0.01 * settings["aspect_ratio"],
          f"core {core_w:.2f} x {core_h:.2f} um, aspect {aspect:.4f} (target {settings['aspect_ratio']})")

    # utilization: cells, taps and macros over the core, no fill or decap
    macros = [c for c in components if c[1].startswith("sky130_sram_")]
    cell_area = macro_area = 0.0
    placed_cells = 0
    for name, master, status, x, y, orient in components:
        width, height = sizes[master]
        if master.startswith("sky130_sram_"):
            macro_area += width * height
        elif not re.search(r"__(fill|decap)", master):
            cell_area += width * height
            if "tapvpwrvgnd" not in master:
                placed_cells += 1
    utilization = 100.0 * (cell_area + macro_area) / (core_w * core_h)
    target, tolerance = settings["utilization_target"], settings["utilization_tolerance"]
    check(abs(utilization - target) <= tolerance,
          f"utilization {utilization:.1f}% ({placed_cells} cells without taps, {cell_area:.0f} um2 of cells "
          f"and {macro_area:.0f} um2 of macros; target {target:.0f} +- {tolerance:.0f})")

    # macros: orientation, spacing, margins at sides with pins
    orientations = dict(zip(settings["bank_orientations"][::2], settings["bank_orientations"][1::2]))
    orientations.update(zip(settings["other_orientations"][::2], settings["other_orientations"][1::2]))
    boxes = {}
    for name, master, status, x, y, orient in macros:
        wrapper = re.split(r"[./]", name)[0]
        width, height = sizes[master]
        boxes[wrapper] = (x, y, x + width, y + height)
        actual = ORIENT_NAMES.get(orient, orient)
        sides = set(pin_sides[master])
        if actual == "MX":
            sides = {{"north": "south", "south": "north"}.get(side, side) for side in sides}
        margins = {"west": x - core_x0, "east": core_x1 - (x + width),
                   "south": y - core_y0, "north": core_y1 - (y + height)}
        side = min(sides, key=lambda s: margins[s])
        check(actual == orientations.get(wrapper) and status in ("FIXED", "FIRM", "COVER")
              and margins[side] >= settings["macro_edge_margin"] - 1e-6,
              f"{wrapper} {status} {actual} (wanted {orientations.get(wrapper)}), "
              f"nearest side with pins ({side}) {margins[side]:.2f} um from the core edge")
    names = sorted(boxes)
    gaps = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gaps.append((max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3]), first, second))
    close = [g for g in gaps if g[0] < settings["macro_spacing"] - 1e-6]
    nearest = min(gaps)
    check(not close, f"macros at least {nearest[0]:.2f} um apart ({nearest[1]} and {nearest[2]})"
          + "".join(f"; {a} and {b} {g:.2f} um" for g, a, b in close))

    # macro arrangement
    if all(name in boxes for name in ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_ostage", "u_ctile", "u_dwin")):
        channel = boxes["u_bank0"][1] - boxes["u_bank2"][3]
        check(abs(channel - settings["bank_channel"]) <= 0.1 * settings["bank_channel"],
              f"refinement channel between the bank rows {channel:.2f} um")
        check(boxes["u_bank0"][2] <= boxes["u_bank1"][0] and boxes["u_bank2"][2] <= boxes["u_bank3"][0]
              and boxes["u_bank1"][2] < boxes["u_ostage"][0],
              "banks form a 2x2 cluster west of the output staging")
        check(max(b[3] for b in boxes.values()) == boxes["u_ostage"][3]
              and max(b[2] for b in boxes.values()) == boxes["u_ostage"][2],
              "u_ostage stands in the north-east corner")
        check(boxes["u_ctile"][3] < boxes["u_bank2"][1] and boxes["u_dwin"][3] < boxes["u_bank3"][1],
              "u_ctile and u_dwin stand south of the lower bank row")

    # pins
    read_x0 = min(boxes["u_bank0"][0], boxes["u_bank2"][0]) if boxes else core_x0
    read_x1 = max(boxes["u_bank1"][2], boxes["u_bank3"][2]) if boxes else core_x1
    misplaced = []
    counted = 0
    for name, layer, x, y, use, box in pins:
        if use in ("POWER", "GROUND"):
            if layer != "met5":
                misplaced.append(f"{name} on {layer}")
            continue
        counted += 1
        if layer not in (settings["pin_layer_horizontal"], settings["pin_layer_vertical"]):
            misplaced.append(f"{name} on {layer}")
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        for pattern, wanted in PIN_SIDES:
            if re.match(pattern, name):
                if wanted.startswith("north"):
                    inside = read_x0 <= x <= read_x1
                    ok = edge == "north" and (inside if wanted == "north_read" else x > read_x1)
                else:
                    ok = edge == wanted
                if not ok:
                    misplaced.append(f"{name} at ({x:.1f}, {y:.1f}) on the {edge} edge, wanted {wanted}")
                break
    check(not misplaced, f"{counted} signal pins on their edges and layers"
          + ("" if not misplaced else ": " + "; ".join(misplaced[:5])))

    # pins where the pin file puts them
    pin_file = settings.get("pin_places_file", "")
    if pin_file:
        path = os.path.join(os.path.dirname(args.settings), pin_file)
        wanted = {}
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"check_floorplan: unparsed line in {path}: {line.strip()}")
            wanted[fields[0]] = (fields[1], tuple(round(float(value), 3) for value in fields[2:]))
        found = {name: (layer, box) for name, layer, x, y, use, box in pins if use not in ("POWER", "GROUND")}
        moved = [name for name in wanted if found.get(name) != wanted[name]]
        extra = [name for name in found if name not in wanted]
        check(not moved and not extra and wanted,
              f"{len(found)} signal pins with the layer and shape of {pin_file}"
              + ("" if not (moved or extra) else f": {len(moved)} differ, such as {(moved + extra)[:3]}"))

    # routing layers
    check(settings["min_routing_layer"] == "met1" and settings["max_routing_layer"] == "met4",
          f"signal routing {settings['min_routing_layer']} to {settings['max_routing_layer']}")
    above = sorted(layer for layer in routed_layers if layer == "met5")
    check(not above, "no signal wire above met4" + (f": {above}" if above else ""))

    print(f"{len(failures)} failures" if failures else "floorplan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
