#!/usr/bin/env python3
"""Spare pool of the base from the cells that release 1.2's ECOs added."""

import argparse
import bisect
import re
import sys

SKIPPED = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
FLOP = re.compile(r"__sdf")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}
INPUT_PINS = ("A", "CLK")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("END COMPONENTS", start)]
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place is None:
            raise SystemExit(f"spare_pool: {path}: component {name} is not placed")
        components[name] = (master, int(place.group(1)), int(place.group(2)))

    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    nets = {}
    pin_net = {}
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", section, re.M):
        net = match.group(1)
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets[net] = terms
        for instance, pin in terms:
            pin_net[(instance, pin)] = net
    return units, components, nets, pin_net


def clock_domain(flop, components, nets, pin_net):
    """The clock port of a flop, and whether a clock gate stands between."""
    net = pin_net.get((flop, "CLK"))
    gated = False
    for _ in range(64):
        if net is None:
            return None, gated
        terms = nets[net]
        ports = [pin for instance, pin in terms if instance == "PIN"]
        if ports:
            return ports[0], gated
        drivers = [instance for instance, pin in terms if instance != "PIN" and pin in OUTPUT_PINS]
        if len(drivers) != 1:
            return None, gated
        driver = drivers[0]
        if re.search(r"__s?dlclkp_", components[driver][0]):
            gated = True
        net = None
        for pin in INPUT_PINS:
            if (driver, pin) in pin_net:
                net = pin_net[(driver, pin)]
                break
    return None, gated


# Cells whose names come from synthesis and so stand in every build of the
# same netlist: its gates and its registers. Repair and tree cells are named
# anew in each build.
STABLE = re.compile(r"^_\d+_$|\$_")


def anchor_index(components, count):
    """The stable cells of a design, and a function that gives the COUNT of
    them nearest a point."""
    stable = sorted((x, y, name) for name, (master, x, y) in components.items()
                    if STABLE.search(name) and not SKIPPED.search(master))
    xs = [cell[0] for cell in stable]

    def nearest(x, y):
        found = []
        reach = 20000
        while len(found) < count and reach < 10 ** 7:
            low = bisect.bisect_left(xs, x - reach)
            high = bisect.bisect_right(xs, x + reach)
            found = sorted((abs(cx - x) + abs(cy - y), name) for cx, cy, name in stable[low:high]
                           if abs(cy - y) <= reach)
            reach *= 2
        return [name for _, name in found[:count]]
    return nearest


def connected_anchors_cached(name, base_components, components, nets, pin_net, count, by_instance):
    """Cells of the start with stable names on the nets of an added cell, or
    of the added cells it connects to, up to three steps away; a spare made
    for the cell stands at their centre in a later base."""
    seen = {name}
    front = [name]
    anchors = []
    for _ in range(3):
        following = []
        for cell in front:
            for (instance, pin), net in pin_net_of(cell, pin_net, by_instance):
                terms = nets[net]
                if len(terms) > 12 or net.startswith("spare_tie_"):
                    continue
                for other, _ in terms:
                    if other == "PIN" or other in seen:
                        continue
                    seen.add(other)
                    if other in base_components:
                        if STABLE.search(other) and len(anchors) < count:
                            anchors.append(other)
                    elif other in components:
                        following.append(other)
        front = following
        if len(anchors) >= count or not front:
            break
    return anchors


def pin_net_of(cell, pin_net, cache):
    """The (instance, pin) to net entries of one cell."""
    if not cache:
        for key, net in pin_net.items():
            cache.setdefault(key[0], []).append((key, net))
    return cache.get(cell, [])


def added_cells(base, revision, anchors):
    _, base_components, _, _ = base
    units, components, nets, pin_net = revision
    nearest = anchor_index(base_components, anchors)
    by_instance = {}
    cells = []
    for name, (master, x, y) in sorted(components.items()):
        if SKIPPED.search(master) or name in base_components:
            continue
        domain = "-"
        if FLOP.search(master):
            domain, gated = clock_domain(name, components, nets, pin_net)
            if domain not in ("core_clk", "ring_clk"):
                raise SystemExit(f"spare_pool: added flop {name} has no clock port ({domain})")
            if gated:
                domain += ":gated"
        found = connected_anchors_cached(name, base_components, components, nets, pin_net, anchors, by_instance)
        cells.append((master, x / units, y / units, domain, name, found or nearest(x, y)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", action="append", required=True,
                        help="PART=START_DEF:FINAL_DEF, the cells that FINAL_DEF adds to START_DEF")
    parser.add_argument("--standins", action="append", default=[],
                        help="PART=BASE_DEF:STANDINS, the stand-ins that an ECO stage placed and sized on BASE_DEF "
                             "before binding (its reports/standins.txt)")
    parser.add_argument("--source", default="release 1.2's routed ECO layouts (run r23)",
                        help="what the pool comes from, for the file's header")
    parser.add_argument("--anchors", type=int, default=8,
                        help="stable cells of the start connected to each added cell (or else nearest it), "
                             "by which the base places its spare")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cache = {}
    lines = []
    for entry in arguments.revision:
        part, paths = entry.split("=", 1)
        start, final = paths.split(":", 1)
        for path in (start, final):
            if path not in cache:
                cache[path] = read_def(path)
        cells = added_cells(cache[start], cache[final], arguments.anchors)
        for master, x, y, domain, name, anchors in cells:
            lines.append(f"{part} {master} {x:.3f} {y:.3f} {domain} {name} {','.join(anchors)}")
        print(f"{part}: {len(cells)} cells added", file=sys.stderr)

    for entry in arguments.standins:
        part, paths = entry.split("=", 1)
        base, standins = paths.split(":", 1)
        if base not in cache:
            cache[base] = read_def(base)
        units, components, _, _ = cache[base]
        nearest = anchor_index(components, arguments.anchors)
        count = 0
        for line in open(standins):
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, clock, listed = line.split()
            anchors = [anchor for anchor in listed.split(",") if anchor in components] if listed != "-" else []
            if not anchors:
                anchors = nearest(round(float(x) * units), round(float(y) * units))
            lines.append(f"{part} {master} {float(x):.3f} {float(y):.3f} {clock} {name} {','.join(anchors)}")
            count += 1
        print(f"{part}: {count} stand-ins", file=sys.stderr)

    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by flow/spare_pool.py from {arguments.source}.\n")
        handle.write("# part cell x_um y_um clock origin anchors\n")
        for line in lines:
            handle.write(line + "\n")


if __name__ == "__main__":
    main()
