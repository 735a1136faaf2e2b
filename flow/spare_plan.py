#!/usr/bin/env python3
"""Places the spare cells of the base on free sites of the globally placed design."""

import argparse
import bisect
import math
import re
import sys
from collections import Counter, defaultdict

from spare_pool import read_def, clock_domain, anchor_index

PREFIX = "sky130_fd_sc_hd__"


def read_widths(lef_path):
    widths = {}
    macro = None
    for line in open(lef_path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            widths[macro] = float(match.group(1))
    return widths


def read_floorplan(path):
    """Rows, fixed instances and placement blockages of a DEF, in DEF units."""
    text = open(path).read()
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(count), int(step), orient))
    fixed = []
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section, re.M):
        fixed.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    blockages = []
    if "\nBLOCKAGES " in text:
        section = text[text.index("\nBLOCKAGES "):text.index("END BLOCKAGES")]
        for match in re.finditer(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
            blockages.append(tuple(int(value) for value in match.groups()))
    return rows, fixed, blockages


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


class Sites:
    """Free site spans of every row segment."""

    def __init__(self, rows, row_height):
        self.rows = sorted(rows)
        self.row_height = row_height
        self.row_ys = [row[0] for row in self.rows]
        self.spans = [[(0, row[2])] for row in self.rows]

    def block(self, x0, y0, x1, y1):
        for index, (y, origin, count, step, _) in enumerate(self.rows):
            if y + self.row_height <= y0 or y >= y1:
                continue
            first = max(0, math.floor((x0 - origin) / step))
            last = min(count, math.ceil((x1 - origin) / step))
            if first < last:
                self.take(index, first, last)

    def take(self, index, first, last):
        spans = []
        for start, end in self.spans[index]:
            if end <= first or start >= last:
                spans.append((start, end))
                continue
            if start < first:
                spans.append((start, first))
            if end > last:
                spans.append((last, end))
        self.spans[index] = spans

    def place(self, width, x, y, reach):
        """Leftmost site of the nearest free run of WIDTH sites to (x, y)."""
        best = None
        low = bisect.bisect_left(self.row_ys, y - reach)
        high = bisect.bisect_right(self.row_ys, y + reach)
        for index in sorted(range(low, high), key=lambda index: abs(self.row_ys[index] - y)):
            row_y, origin, count, step, orient = self.rows[index]
            distance_y = abs(row_y - y)
            if best is not None and distance_y >= best[0]:
                break
            wanted = round((x - origin) / step - width / 2)
            for start, end in self.spans[index]:
                if end - start < width:
                    continue
                site = min(max(wanted, start), end - width)
                distance = distance_y + abs(site - wanted) * step
                if best is None or distance < best[0]:
                    best = (distance, index, site)
        if best is None:
            return None
        _, index, site = best
        self.take(index, site, site + width)
        row_y, origin, _, step, orient = self.rows[index]
        return origin + site * step, row_y, orient


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pool", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF first, then macro LEFs")
    parser.add_argument("--copies", nargs="+", required=True, help="PART=COUNT")
    parser.add_argument("--flop-copies", type=int, required=True, help="at most this many copies of a flop")
    parser.add_argument("--fold-cells", nargs="+", required=True)
    parser.add_argument("--reserve-cells", nargs="+", required=True)
    parser.add_argument("--reserve-flops", nargs="+", required=True, help="one to a cluster, in turn")
    parser.add_argument("--reserve-share", type=float, required=True)
    parser.add_argument("--regions", type=int, nargs=2, required=True)
    parser.add_argument("--cluster-pitch", type=float, required=True)
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--anchors", type=int, required=True, help="anchors of a reserve cluster")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, components, nets, pin_net = read_def(arguments.def_file)
    rows, fixed, blockages = read_floorplan(arguments.def_file)
    sizes = read_macro_sizes(arguments.lef)
    widths = {name: size[0] for name, size in sizes.items()}
    step = rows[0][3]
    sites = Sites(rows, round(arguments.row_height * units))

    # sites taken by taps, macros with their halo and blockages
    halo = round(arguments.macro_halo * units)
    for name, master, x, y, orient in fixed:
        if master not in sizes:
            raise SystemExit(f"spare_plan: no size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith(PREFIX):
            sites.block(x, y, x + width, y + height)
        else:
            sites.block(x - halo, y - halo, x + width + halo, y + height + halo)
    for box in blockages:
        sites.block(*box)

    # core extent and regions
    core_x0 = min(row[1] for row in rows)
    core_x1 = max(row[1] + row[2] * row[3] for row in rows)
    core_y0 = min(row[0] for row in rows)
    core_y1 = max(row[0] for row in rows) + sites.row_height
    columns, region_rows = arguments.regions

    def region(x, y):
        column = min(columns - 1, int((x - core_x0) * columns / (core_x1 - core_x0)))
        row = min(region_rows - 1, int((y - core_y0) * region_rows / (core_y1 - core_y0)))
        return f"r{row}{column}"

    # Flops without a gate in front, by clock. A spare flop stands beside
    # the one nearest its logic, so that its clock pin is near an ungated
    # leaf when it joins one after the tree.
    ungated = defaultdict(list)
    for name, (master, x, y) in components.items():
        if "__sdf" not in master:
            continue
        for instance, pin in nets.get(pin_net.get((name, "CLK")), []):
            if instance == "PIN":
                ungated[pin].append((x, y, name))

    def beside_leaf(domain, x, y):
        """Place of the ungated flop of a clock nearest a point, and its name
        as the anchor."""
        x, y, name = min(ungated[domain], key=lambda flop: (abs(flop[0] - x) + abs(flop[1] - y), flop[2]))
        return x, y, [name]

    # A pool flop stands among its anchors like the logic, where its
    # register was; it joins the ungated leaf whose driver is nearest once
    # the tree is built (flow/cts.tcl). Beside the nearest ungated flop of
    # its clock instead, eco2's copies of the grain limit's registers stood
    # over 500 um from where the ECO needed them on trial base b14, since
    # u_regs around them is clocked by ring_clk. A reserve flop, and a pool
    # flop without anchors, still stands beside an ungated flop.

    # Anchors: stable cells (spare_pool.py) whose places the spare follows.
    # A pool entry stands at the centre of its anchors in this placement,
    # where release 1.2's ECO found the same cells around it, and the
    # detailed placement stage moves each cluster on by as far as its
    # anchors moved in the placements between (flow/spare_moves.tcl).
    nearest_anchors = anchor_index(components, arguments.anchors)

    def centre(anchors):
        found = [components[name] for name in anchors if name in components]
        if not found:
            return None
        return (sum(cell[1] for cell in found) // len(found), sum(cell[2] for cell in found) // len(found))

    # pool entries, in DEF units
    copies = dict(entry.split("=") for entry in arguments.copies)
    requests = []
    placed_by_anchors = 0
    for line in open(arguments.pool):
        if line.startswith("#") or not line.strip():
            continue
        part, master, x, y, clock, origin, anchor_list = line.split()
        count = int(copies.get(part, 0))
        if "__sdf" in master:
            count = min(count, arguments.flop_copies)
        anchors = [name for name in anchor_list.split(",") if name in components]
        place = centre(anchors)
        if place is None:
            place = (round(float(x) * units), round(float(y) * units))
        else:
            placed_by_anchors += 1
        for copy in range(count):
            tag = part if copy == 0 else f"{part}_reserve"
            x_units, y_units = place
            domain = clock.split(":")[0]
            if domain == "-" or anchors:
                requests.append((tag, master, x_units, y_units, domain, anchors))
            else:
                flop_x, flop_y, flop_anchors = beside_leaf(domain, x_units, y_units)
                requests.append((tag, master, flop_x, flop_y, domain, flop_anchors))
            if clock.endswith(":gated"):
                for fold in arguments.fold_cells:
                    requests.append((f"{tag}_fold", PREFIX + fold, x_units, y_units, "-", anchors))
    print(f"spare plan: {placed_by_anchors} pool entries placed by their anchors")

    # the general reserve, a share of each region's cells at spread places
    logic = [(name, master, x, y) for name, (master, x, y) in components.items()
             if master.startswith(PREFIX) and not re.search(r"__(tapvpwrvgnd|fill|decap)_", master)]
    flops = [(x, y, name) for name, master, x, y in logic if "__sdf" in master]
    by_region = defaultdict(list)
    for name, master, x, y in logic:
        by_region[region(x, y)].append((y, x, name))
    reserve_size = len(arguments.reserve_cells) + 1
    turn = 0
    for key in sorted(by_region):
        cells = sorted(by_region[key])
        clusters = round(len(cells) * arguments.reserve_share / reserve_size)
        for index in range(clusters):
            y, x, _ = cells[int((index + 0.5) * len(cells) / clusters)]
            nearest = min(flops, key=lambda flop: abs(flop[0] - x) + abs(flop[1] - y))
            domain = clock_domain(nearest[2], components, nets, pin_net)[0]
            if domain not in ("core_clk", "ring_clk"):
                raise SystemExit(f"spare_plan: flop {nearest[2]} has no clock port")
            anchors = nearest_anchors(x, y)
            for master in arguments.reserve_cells:
                requests.append((f"reserve_{key}_{index}", PREFIX + master, x, y, "-", anchors))
            flop = arguments.reserve_flops[turn % len(arguments.reserve_flops)]
            turn += 1
            flop_x, flop_y, flop_anchors = beside_leaf(domain, x, y)
            requests.append((f"reserve_{key}_{index}", PREFIX + flop, flop_x, flop_y, domain, flop_anchors))

    # clusters of nearby requests, each with a tie cell
    pitch = round(arguments.cluster_pitch * units)
    groups = defaultdict(list)
    for request in requests:
        tag, master, x, y, domain, anchors = request
        key = tag if tag.startswith("reserve_") and domain == "-" else (x // pitch, y // pitch)
        groups[key].append(request)

    lines = []
    counts = Counter()
    area = 0.0
    number = 0
    tie = PREFIX + arguments.tie_cell
    tie_width = round(widths[tie] * units / step)
    for key in sorted(groups, key=str):
        group = groups[key]
        center_x = sum(request[2] for request in group) // len(group)
        center_y = sum(request[3] for request in group) // len(group)
        tie_name = f"spare_tie_{number}"
        number += 1
        # a one-site gap each side keeps other cells off the tie cell
        spot = sites.place(tie_width + 2, center_x, center_y, 40 * sites.row_height)
        if spot is None:
            raise SystemExit(f"spare_plan: no room for a tie cell near ({center_x}, {center_y})")
        x, y, orient = spot
        lines.append(f"{tie_name} {tie} {x + step} {y} {orient} tie - - - - -")
        counts[tie] += 1
        area += widths[tie] * arguments.row_height
        for tag, master, request_x, request_y, domain, anchors in sorted(group, key=lambda request: (-widths[request[1]], request[1])):
            # a free site on each side, so that the add-only route of a
            # later ECO can reach the pins of neighbouring spares that it
            # binds together (on trial base b17 it shorted branches to
            # five abutting spares of one cluster)
            width = round(widths[master] * units / step)
            spot = sites.place(width + 2, request_x, request_y, 40 * sites.row_height)
            if spot is None:
                raise SystemExit(f"spare_plan: no room for {master} near ({request_x}, {request_y})")
            x, y, orient = spot
            x += step
            kind = "flop" if "__sdf" in master else "cell"
            anchor_place = centre(anchors)
            if anchor_place is None:
                raise SystemExit(f"spare_plan: {master} near ({request_x}, {request_y}) has no anchor in the placement")
            lines.append(f"spare_{number}_{master[len(PREFIX):]} {master} {x} {y} {orient} {kind} {tie_name} {domain} "
                         f"{anchor_place[0]} {anchor_place[1]} {','.join(anchors)}")
            number += 1
            counts[master] += 1
            area += widths[master] * arguments.row_height

    with open(arguments.out, "w") as handle:
        handle.write(f"# spare plan from {arguments.def_file}: {sum(counts.values())} cells, {area:.1f} um2\n")
        handle.write("# name cell x y orient kind tie clock anchor_x anchor_y anchors (DEF units)\n")
        for line in lines:
            handle.write(line + "\n")
    parts = Counter(request[0].split("_reserve")[0] if not request[0].startswith("reserve_") else "reserve"
                    for request in requests)
    print(f"spare plan: {sum(counts.values())} cells, {area:.1f} um2, {len(groups)} clusters")
    for part, count in sorted(parts.items()):
        print(f"  part {part}: {count}")


if __name__ == "__main__":
    main()
