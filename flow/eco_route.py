#!/usr/bin/env python3
"""Metal-only ECO routing: prune lost branches, hold old wires, splice new ones."""

import argparse
import os
import re
import sys
import time
from bisect import bisect_left
from collections import Counter, deque

from def_routing import DefError, DefFile, Path, def_units, element_path, read_library, touch, wiring_text

ECO_METALS = ("met1", "met2", "met3")
ECO_CUTS = ("mcon", "via", "via2")
BRANCH = "__eco"
JOIN = "__join"
# least length of an anchor pin, in wire widths
ANCHOR_PIN = 4
# anchor wires tried per piece, nearest first, for a clear via site
ANCHOR_CHOICES = 12
# vias that the router may drop on an anchor pin, and the length in um of
# free wire that it needs beyond such a via to leave the pin
ACCESS_VIAS = ("M1M2_PR", "M2M3_PR")
ESCAPE = 1.0
# Margin in um around a pin that left its net, inside which the net's own
# metal is cut. It holds the met1 pad of an mcon on the pin (0.06 past a
# 0.17 um pin), the met1 spacing and one met1 width to leave the pad.
KEEP_OUT = 0.34
# routing layers above such a pin that the cut clears, the contact's landing
# layer and the next one, where the base route left the pin by its first via
REACH = 2
# side of the square bins that index shapes by place, in database units
BIN_SIZE = 5000
SPARE_PREFIX = "spare_"
# contact from a li1 pin to met1
CONTACT = "L1M1_PR"


class EcoError(Exception):
    pass


def eco_layers(element, design):
    """True for a wire or patch on met1 to met3, or a via through mcon, via or via2."""
    if element.kind == "via":
        return design.vias[element.via].cut in ECO_CUTS
    return element.layer in ECO_METALS


def connection_name(connection):
    return f"{connection[0]}/{connection[1]}"


def connections_text(connections):
    return "".join(f" ( {component} {pin} )" for component, pin in connections)


# geometry

def adjacency(elements):
    """Pairs of elements with shapes that overlap or abut on one layer."""
    by_layer = {}
    for index, element in enumerate(elements):
        for layer, rect in element.shapes:
            by_layer.setdefault(layer, []).append((rect, index))
    neighbours = [set() for _ in elements]
    for shapes in by_layer.values():
        shapes.sort()
        for position, (rect, index) in enumerate(shapes):
            for other_rect, other in shapes[position + 1:]:
                if other_rect[0] > rect[2]:
                    break
                if other != index and other_rect[1] <= rect[3] and rect[1] <= other_rect[3]:
                    neighbours[index].add(other)
                    neighbours[other].add(index)
    return neighbours


def pin_contacts(elements, pins):
    """For each element, the pins (by index) whose shapes it touches."""
    by_layer = {}
    for index, element in enumerate(elements):
        for layer, rect in element.shapes:
            by_layer.setdefault(layer, []).append((rect[0], rect, index))
    widest = {}
    for layer, shapes in by_layer.items():
        shapes.sort()
        widest[layer] = max(rect[2] - rect[0] for _, rect, _ in shapes)
    contacts = [set() for _ in elements]
    for pin_index, shapes in enumerate(pins):
        for pin_layer, pin_rect in shapes:
            candidates = by_layer.get(pin_layer, [])
            start = bisect_left(candidates, (pin_rect[0] - widest.get(pin_layer, 0),))
            for left, rect, index in candidates[start:]:
                if left > pin_rect[2]:
                    break
                if touch(rect, pin_rect):
                    contacts[index].add(pin_index)
    return contacts


def groups(members, neighbours):
    """Number of groups that the members form by touching one another directly."""
    left = set(members)
    count = 0
    while left:
        count += 1
        queue = [left.pop()]
        while queue:
            current = queue.pop()
            joined = neighbours[current] & left
            left -= joined
            queue.extend(joined)
    return count


def net_pieces(design, net, connections):
    """Pieces that a net's wiring and the given pins form, each as a list of
    element indices and a list of connections."""
    elements = design.elements(net)
    pins = [design.pin_shapes(*connection) for connection in connections]
    neighbours = adjacency(elements)
    contacts = pin_contacts(elements, pins)
    parent = list(range(len(elements) + len(pins)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for index in range(len(elements)):
        for other in neighbours[index]:
            parent[find(index)] = find(other)
        for pin in contacts[index]:
            parent[find(index)] = find(len(elements) + pin)
    pieces = {}
    for index in range(len(elements)):
        pieces.setdefault(find(index), ([], []))[0].append(index)
    for pin, connection in enumerate(connections):
        pieces.setdefault(find(len(elements) + pin), ([], []))[1].append(connection)
    return list(pieces.values())


def pin_groups(design, net):
    """Pins of a net that its wiring joins, as lists of connections, and the
    number of wiring pieces that reach no pin."""
    pieces = net_pieces(design, net, net.connections)
    joined = [connections for _, connections in pieces if connections]
    return joined, len(pieces) - len(joined)


def rect_distance(rect, x, y):
    dx = max(rect[0] - x, 0, x - rect[2])
    dy = max(rect[1] - y, 0, y - rect[3])
    return (dx * dx + dy * dy) ** 0.5


def overlap(a, b):
    """True for rectangles that share some area, not only an edge."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def joined(a, b):
    """True for rectangles that share more than a corner."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width >= 0 and height >= 0 and (width > 0 or height > 0)


def grow(rect, margin):
    return rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin


def snap(value, grid, up):
    return -(-value // grid) * grid if up else value // grid * grid


def rotate(rect):
    return -rect[3], rect[0], -rect[1], rect[2]


def covers(rects, box):
    """True when the rectangles together cover the box."""
    xs = sorted({box[0], box[2]} | {x for rect in rects for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for rect in rects for y in (rect[1], rect[3]) if box[1] < y < box[3]})
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (low + high) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def bin_keys(rect, size):
    return [(bx, by) for bx in range(rect[0] // size, rect[2] // size + 1)
            for by in range(rect[1] // size, rect[3] // size + 1)]


# prune

def replace_elements(design, net, changes):
    """Rewrites the net's paths with the elements in changes, by id, replaced
    by the paths given there. A path that loses an element is split into a
    path per element."""
    paths = []
    for path in design.net_paths(net):
        if not any(id(element) in changes for element in path.elements):
            paths.append(path)
            continue
        for element in path.elements:
            if id(element) in changes:
                paths.extend(changes[id(element)])
            else:
                paths.append(element_path(element))
    net.paths = paths
    net.edited = True


def cut_wire(design, net, element, boxes):
    """Parts of a wire outside the boxes, as paths of their own, and the
    parts dropped because they are too short for the layer."""
    layer, rect = element.shapes[0]
    source = element.path
    where = f"net {net.name}"
    axis = 0 if element.points[0][1] == element.points[1][1] else 1
    low_point, high_point = sorted(element.points, key=lambda point: point[axis])
    width, extension = design.wire_width(source, layer, net, where)
    rules = design.library.layer(layer, where)
    least = -(-rules.area // width) if rules.area else width
    grid = design.library.grid
    blocked = sorted((box[axis], box[axis + 2]) for box in boxes)
    free = []
    position = rect[axis]
    for start, stop in blocked + [(rect[axis + 2], rect[axis + 2])]:
        if start > position:
            free.append((position, min(start, rect[axis + 2])))
        position = max(position, stop)
    paths = []
    dropped = []
    for start, stop in free:
        ends = []
        for edge, point, outward in ((start, low_point, -1), (stop, high_point, 1)):
            if edge == rect[axis + (2 if outward > 0 else 0)]:
                ends.append(point)
                continue
            centre = snap(edge - outward * extension, grid, up=outward < 0)
            ends.append((centre, point[1], None) if axis == 0 else (point[0], centre, None))
        reach = [point[2] if point[2] is not None else extension for point in ends]
        length = ends[1][axis] + reach[1] - ends[0][axis] + reach[0]
        if ends[1][axis] <= ends[0][axis] or length < least:
            dropped.append((layer, start, stop, axis, ends[0]))
            continue
        path = Path(source.status, layer)
        path.taper = source.taper
        path.items = [("pt",) + ends[0], ("pt",) + ends[1]]
        design.path_elements(path, net, where)
        paths.append(path)
    return paths, dropped


def part_text(part):
    layer, start, stop, axis, point = part
    if axis == 0:
        return f"{layer} {start}..{stop} at y {point[1]}"
    return f"{layer} {start}..{stop} at x {point[0]}"


def reach_layers(library, names):
    """A pin's layers and the routing layers above each, through which the
    router reaches and leaves the pin."""
    routing = sorted((layer for layer in library.layers.values() if layer.kind == "ROUTING"),
                     key=lambda layer: layer.index)
    found = set(names)
    for name in names:
        above = [layer.name for layer in routing if layer.index > library.layer(name).index]
        found.update(above[:REACH])
    return found


def cut_over_pins(design, net, lost, margin, shapes):
    """Cuts the net's metal clear of the lost pins, each pin's shapes grown by
    the margin, on the layers that the router reaches and leaves the pin
    through: met1 and met2 with the pads of their vias, for a li1 pin. Metal
    higher up leaves the pin open, and cutting it would only split the net.
    Returns the pins cut free, the elements cut, the short parts dropped and
    the elements over a pin that stay because they are not on met1 to met3
    or hold up the pad of a via3."""
    boxes = []
    for connection in lost:
        pin = shapes[connection] if connection in shapes else design.pin_shapes(*connection)
        layers = reach_layers(design.library, {layer for layer, _ in pin})
        boxes += [(connection, grow(rect, margin), layers) for _, rect in pin]
    changes = {}
    freed = set()
    cut, dropped, left = [], [], []
    elements = design.elements(net)
    neighbours = adjacency(elements)
    for index, element in enumerate(elements):
        hits = [(connection, box) for connection, box, layers in boxes
                if any(layer in layers and overlap(rect, box) for layer, rect in element.shapes)]
        if not hits:
            continue
        if not eco_layers(element, design) or any(propping(elements, index, other, neighbours, set(), design)
                                                   for other in neighbours[index]
                                                   if not eco_layers(elements[other], design)):
            left.append((element, hits[0][0]))
            continue
        freed.update(connection for connection, _ in hits)
        cut.append(element)
        if element.kind == "wire":
            changes[id(element)], short = cut_wire(design, net, element, [box for _, box in hits])
            dropped.extend(short)
        else:
            changes[id(element)] = []
    if changes:
        replace_elements(design, net, changes)
        cut += orphan_patches(design, net)
    return freed, cut, dropped, left


def orphan_patches(design, net):
    """Removes the patches on met1 to met3 that share no more than a corner
    with the net's other shapes and pins on their layer. A patch fills a
    notch or an area beside the shapes it joins, so it goes when they have
    gone. Returns the removed patches."""
    elements = design.elements(net)
    pins = [shape for connection in net.connections for shape in design.pin_shapes(*connection)]
    orphans = []
    for patch in elements:
        if patch.kind != "rect" or not eco_layers(patch, design):
            continue
        layer, rect = patch.shapes[0]
        shapes = [other for element in elements if element is not patch for other in element.shapes] + pins
        if not any(joined(rect, other) for other_layer, other in shapes if other_layer == layer):
            orphans.append(patch)
    if orphans:
        replace_elements(design, net, {id(patch): [] for patch in orphans})
    return orphans


def dead_metal(design, net, kept, gains):
    """Removes the pieces of a net's met1 to met3 that reach none of the kept
    pins, and the vias that stand alone on one pin, whose pads would break
    the minimum area rule. Returns the removed elements and the pieces left."""
    elements = design.elements(net)
    neighbours = adjacency(elements)
    contacts = pin_contacts(elements, [design.pin_shapes(*connection) for connection in kept])
    lone = [element for index, element in enumerate(elements) if element.kind == "via"
            and eco_layers(element, design) and not neighbours[index] and len(contacts[index]) <= 1]
    if lone:
        replace_elements(design, net, {id(element): [] for element in lone})
        elements = design.elements(net)
    pieces = net_pieces(design, net, kept)
    branch = gains or len([piece for piece in pieces if piece[1]]) > 1
    pins = metal_pins(design, net)
    gone = []
    for indices, connections in pieces:
        members = [elements[index] for index in indices]
        if not members or not all(eco_layers(element, design) for element in members):
            continue
        # A piece that the router must reach, with no wire long enough for an
        # anchor, loses its wiring as well, and the router wires its pins
        # afresh. Held in the scratch design, that wiring would stand on the
        # pins as another net's metal.
        if not connections or (branch and not any(anchor_stretch(design, net, element, elements, pins)
                                                  for element in members)):
            gone.extend(members)
    if not gone:
        return lone, pieces
    replace_elements(design, net, {id(element): [] for element in gone})
    return lone + gone, net_pieces(design, net, kept)


def clear_pins(design, net, lost, kept, gains, margin, shapes):
    """Cuts the net's own metal clear of its lost pins, then clear of every
    kept pin left bare, until no bare pin lies under the net's metal. The
    router reaches a bare pin as part of a branch net, for which the held
    metal of the net is another net's metal. The shapes of the lost pins
    come from the base, since their cells need not be in the ECO's design."""
    cut, dropped, left, dead = [], [], [], []
    freed, done = set(), set(lost)
    pins = lost
    while True:
        more, cut_now, short, over = cut_over_pins(design, net, pins, margin, shapes)
        freed |= more
        cut += cut_now
        dropped += short
        left += over
        removed, pieces = dead_metal(design, net, kept, gains)
        dead += removed
        pins = [connection for indices, connections in pieces if not indices
                for connection in connections if connection not in done]
        done.update(pins)
        if not pins:
            return freed, cut, dropped, left, dead, pieces


def propping(elements, index, other, neighbours, removed, design):
    """True when an element holds up the pad of a fixed via on some layer
    that both have shapes on: it is the last wire there, or the shapes left
    beside the pad would fall short of the layer's minimum area. Another
    via's pad does not count as a wire: on eco2 of trial base b17 a met3 wire
    between a via3 and a via2 whose pads touched went, and on the frozen
    base a wire beside a via3 and a small patch went; both times the shapes
    left broke met3's minimum area rule."""
    def beside(element, layer, rect):
        return any(shape_layer == layer and touch(shape, rect) for shape_layer, shape in element.shapes)

    for layer, rect in elements[other].shapes:
        if not beside(elements[index], layer, rect):
            continue
        others = [live for live in neighbours[other]
                  if live != index and live not in removed and beside(elements[live], layer, rect)]
        if not any(elements[live].kind != "via" for live in others):
            return True
        rules = design.library.layer(layer)
        if rules.area:
            shapes = [rect] + [shape for live in others for shape_layer, shape in elements[live].shapes
                               if shape_layer == layer]
            if union_area(shapes) < rules.area:
                return True
    return False


def prune_net(design, net, lost_shapes, remaining_shapes, lost_all):
    """Removes the branches that led only to lost pins. Returns the removed
    and the stopping elements."""
    elements = design.elements(net)
    if lost_all:
        # The shapes beside a via3 or higher stay, because the via's pad alone
        # would break the minimum area rule.
        neighbours = adjacency(elements)
        fixed = [index for index, element in enumerate(elements) if not eco_layers(element, design)]
        props = {index for other in fixed for index in neighbours[other]}
        removed = {index for index, element in enumerate(elements)
                   if eco_layers(element, design) and index not in props}
        stops = [element for index, element in enumerate(elements) if index not in removed]
    else:
        neighbours = adjacency(elements)
        lost = pin_contacts(elements, lost_shapes)
        remaining = pin_contacts(elements, remaining_shapes)
        removed = set()
        stopped = {}
        pending = deque(index for index in range(len(elements)) if lost[index])
        # An element goes when its live neighbours touch one another (one group),
        # so no remaining pin loses its path. Its neighbours are looked at again
        # after each removal, because a patch beside a wire can hold it back.
        while pending:
            index = pending.popleft()
            if index in removed:
                continue
            live = [other for other in neighbours[index] if other not in removed]
            # A via left alone on one remaining pin joins nothing, and its pad
            # would break the minimum area rule, so it goes too.
            if remaining[index] and (live or len(remaining[index]) > 1):
                continue
            if groups(live, neighbours) > 1:
                continue
            if not eco_layers(elements[index], design):
                stopped[index] = elements[index]
                continue
            # The last shape beside a via3 or higher stays, because the via's
            # pad alone would break the minimum area rule.
            if any(propping(elements, index, other, neighbours, removed, design) for other in live
                   if not eco_layers(elements[other], design)):
                stopped[index] = elements[index]
                continue
            removed.add(index)
            stopped.pop(index, None)
            pending.extend(live)
        stops = list(stopped.values())
    if removed:
        gone = {id(elements[index]) for index in removed}
        paths = []
        for path in design.net_paths(net):
            kept = [element for element in path.elements if id(element) not in gone]
            if len(kept) == len(path.elements):
                paths.append(path)
            else:
                paths.extend(element_path(element) for element in kept)
        net.paths = paths
        net.edited = True
    return [elements[index] for index in sorted(removed)], stops


def element_kind(element):
    return element.via if element.kind == "via" else f"{element.layer} {element.kind}"


def prune(args, library):
    base = load(args.base, library)
    patched = load(args.patched, library)
    lines = [f"prune of {args.patched} against {args.base}", ""]
    extra_chunks = []
    totals = Counter()
    pruned_nets = 0
    margin = round(KEEP_OUT * patched.units)
    freed_pins = cleared_pins = cut_nets = split_nets = short_parts = left_over = 0

    # The ECO only adds wiring, so the base wiring stands for every net. A net
    # whose wiring the ECO's design dropped or changed takes it back.
    restored = []
    for name, net in patched.nets.items():
        base_net = base.nets.get(name)
        if base_net is None:
            continue
        words = base.text[base_net.wiring:base_net.end].split()
        if not words or words[-1] != ";":
            raise EcoError(f"{args.base}: NETS {name} not closed")
        if patched.text[net.wiring:net.end].split() != words:
            where = f"NETS {name} (wiring of the base)"
            net.paths = patched.regular_paths(words[:-1], net, where) if len(words) > 1 else []
            net.edited = True
            restored.append(name)
    if restored:
        lines.append(f"wiring of the base restored in {len(restored)} nets: " + " ".join(restored))

    # pins that each cell gave to new nets
    given = {}
    for name, net in patched.nets.items():
        old = set(base.nets[name].connections) if name in base.nets else set()
        for connection in net.connections:
            if connection not in old and connection[0] != "PIN":
                given.setdefault(connection[0], []).append(connection)

    for name, base_net in base.nets.items():
        net = patched.nets.get(name)
        current = set(net.connections) if net else set()
        old = set(base_net.connections)
        lost = [connection for connection in base_net.connections if connection not in current]
        gained = [connection for connection in current if connection not in old]
        kept = [connection for connection in net.connections if connection in old] if net else []
        freed, cut, dropped, left, dead, pieces = set(), [], [], [], [], []
        if not lost:
            if gained and kept:
                freed, cut, dropped, left, dead, pieces = clear_pins(patched, net, [], kept, True, margin, {})
            if dead:
                counts = Counter(element_kind(element) for element in dead)
                lines.append(f"net {name} (gains pins, no wire for an anchor)")
                lines.append("  removed: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
            continue
        pruned_nets += 1
        lost_shapes = [base.pin_shapes(*connection) for connection in lost]
        if net is None:
            source, target = base, base_net
            remaining_shapes = []
        else:
            source, target = patched, net
            remaining_shapes = [patched.pin_shapes(*connection) for connection in net.connections]
        lost_all = not current
        removed, stops = prune_net(source, target, lost_shapes, remaining_shapes, lost_all)
        if removed and not lost_all:
            removed += orphan_patches(source, target)
        if kept:
            # A net that lost pins of a cell clears the cell's other re-bound
            # pins as well, such as the output of a spare whose inputs it tied.
            cells = {connection[0] for connection in lost}
            nearby = [connection for cell in sorted(cells) for connection in given.get(cell, ())
                      if connection not in current and connection not in lost]
            shapes = {connection: base.pin_shapes(*connection) for connection in lost}
            freed, cut, dropped, left, dead, pieces = clear_pins(patched, net, lost + nearby, kept, bool(gained),
                                                                 margin, shapes)
        if net is None and target.paths:
            options = "".join(f" + {key} {value}" for key, value in base_net.options.items())
            extra_chunks.append(f"    - {name}{options}" + wiring_text(target.paths, False) + " ;\n")
        counts = Counter(element_kind(element) for element in removed)
        totals.update(counts)
        state = "missing in the ECO" if net is None else ("left with no pin" if lost_all else "")
        lines.append(f"net {name}" + (f" ({state})" if state else ""))
        lines.append("  pins lost: " + " ".join(connection_name(connection) for connection in lost))
        lines.append("  removed: " + (", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "nothing"))
        for element in stops:
            lines.append(f"  stopped at: {element.describe()}")
        if net is None and target.paths:
            lines.append("  the net is written again with the wiring that is left")
        if cut:
            cut_nets += 1
            freed_pins += len(freed & set(lost))
            cleared_pins += len(freed - set(lost))
            counts = Counter(element_kind(element) for element in cut)
            lines.append("  cut clear of " + " ".join(connection_name(connection) for connection in sorted(freed))
                         + ": " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
        for part in dropped:
            short_parts += 1
            lines.append(f"  short part dropped: {part_text(part)}")
        for element, connection in left:
            left_over += 1
            lines.append(f"  left over {connection_name(connection)}: {element.describe()} "
                         f"(outside met1 to met3, or the last shape beside a via3)")
        if dead:
            counts = Counter(element_kind(element) for element in dead)
            lines.append("  removed from pieces with no pin or no anchor: "
                         + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
        if len([piece for piece in pieces if piece[1]]) > 1:
            split_nets += 1
            elements = patched.elements(net)
            lines.append(f"  split into {len(pieces)} pieces")
            for number, (indices, connections) in enumerate(pieces, 1):
                shapes = Counter(element_kind(elements[index]) for index in indices)
                lines.append(f"    piece {number}: " + (" ".join(connection_name(c) for c in connections) or "no pin")
                             + "; " + (", ".join(f"{kind} {count}" for kind, count in sorted(shapes.items()))
                                       or "no wiring"))
    chunks = [patched.net_chunk(net) for net in patched.nets.values()] + extra_chunks
    patched.write(args.out, {"NETS": chunks})
    lines.insert(1, f"{pruned_nets} nets lost pins; removed "
                 + (", ".join(f"{kind} {count}" for kind, count in sorted(totals.items())) or "nothing"))
    lines.insert(2, f"{len(restored)} nets took back the wiring of the base; "
                 f"{freed_pins} lost pins cut free in {cut_nets} nets ({KEEP_OUT} um around each), "
                 f"{cleared_pins} more pins cleared (kept pins left bare, other pins of the cells), "
                 f"{split_nets} nets split, {short_parts} short parts dropped, "
                 f"{left_over} elements over a lost pin left on other layers")
    return lines


# hold

def special_rects(rect):
    """Rectangles for a special wire each, with one even side for the centre line."""
    x1, y1, x2, y2 = rect
    if (y2 - y1) % 2 == 0 or (x2 - x1) % 2 == 0:
        return [rect]
    return [(x1, y1, x2, y2 - 1), (x1, y2 - 2, x2, y2)]


def rect_paths(layer, rect, horizontal, net_name):
    """Fixed special wires that cover a rectangle exactly."""
    if horizontal is None:
        pieces = [(piece, (piece[3] - piece[1]) % 2 == 0) for piece in special_rects(rect)]
    else:
        pieces = [(rect, horizontal)]
    paths = []
    for (left, low, right, high), horizontal in pieces:
        path = Path("FIXED", layer)
        if horizontal:
            path.width = high - low
            centre = (low + high) // 2
            path.items = [("pt", left, centre, None), ("pt", right, centre, None)]
        else:
            path.width = right - left
            centre = (left + right) // 2
            path.items = [("pt", centre, low, None), ("pt", centre, high, None)]
        if path.width % 2 or not (rect[0] <= left and rect[1] <= low and right <= rect[2] and high <= rect[3]):
            raise EcoError(f"net {net_name}: no special wire for {rect} on {layer}")
        paths.append(path)
    return paths


def held_paths(design, elements, net_name):
    """Elements as fixed special wiring with the same shapes."""
    paths = []
    for element in elements:
        if element.kind == "via":
            path = Path("FIXED", design.vias[element.via].bottom)
            path.width = 0
            x, y = element.points[0][:2]
            path.items = [("pt", x, y, None), ("via", element.via)]
            paths.append(path)
        elif element.kind == "wire":
            (x1, y1, _), (x2, y2, _) = element.points
            paths.extend(rect_paths(*element.shapes[0], y1 == y2, net_name))
        else:
            paths.extend(rect_paths(*element.shapes[0], None, net_name))
    return paths


def pin_centre(design, connections):
    points = []
    for connection in connections:
        shapes = design.pin_shapes(*connection)
        x1 = min(rect[0] for _, rect in shapes)
        y1 = min(rect[1] for _, rect in shapes)
        x2 = max(rect[2] for _, rect in shapes)
        y2 = max(rect[3] for _, rect in shapes)
        points.append(((x1 + x2) / 2, (y1 + y2) / 2))
    return sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)


def free_stretch(element, elements, pins):
    """Longest stretch of a wire, low and high end along it, that no other
    shape of the net on its layer covers, pins of the net included."""
    layer, (x1, y1, x2, y2) = element.shapes[0]
    horizontal = element.points[0][1] == element.points[1][1]
    low, high = (x1, x2) if horizontal else (y1, y2)
    covered = []
    shapes = [shape for other in elements if other is not element for shape in other.shapes] + list(pins)
    for other_layer, rect in shapes:
        if other_layer == layer and touch(rect, (x1, y1, x2, y2)):
            covered.append((rect[0], rect[2]) if horizontal else (rect[1], rect[3]))
    best = (low, low)
    position = low
    for start, stop in sorted(covered) + [(high, high)]:
        if min(start, high) - position > best[1] - best[0]:
            best = (position, min(start, high))
        position = max(position, stop)
    return best


def nearest(rect, targets):
    return min(rect_distance(rect, *point) for point in targets)


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (low + high) / 2
            if any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                area += (right - left) * (high - low)
    return area


def remnant_area(piece, layer, wire, elements, enough):
    """Area of the shape that a held piece of an anchor wire forms with the
    net's other shapes on its layer, counted until it reaches enough."""
    others = [rect for element in elements if element is not wire
              for shape_layer, rect in element.shapes if shape_layer == layer]
    rects = [piece]
    frontier = [piece]
    area = union_area(rects)
    while frontier and area < enough:
        current = frontier.pop()
        joined = [rect for rect in others if rect not in rects and touch(rect, current)]
        rects += joined
        frontier += joined
        area = union_area(rects)
    return area


def metal_pins(design, net):
    return [shape for connection in net.connections for shape in design.pin_shapes(*connection)
            if shape[0] in ECO_METALS]


def anchor_gap(design, net, layer, width):
    """Room between an anchor pin and the net's held shapes beyond it: one
    spacing, of the layer or of the net's rule. The gap must stay too narrow
    for any other wire, since the spliced design fills it with the anchor
    wire again. A via that the router puts at the end of the pin can break
    the spacing to the held shape beyond, and the splice fills that slit."""
    spacing = max(width, design.library.layer(layer).spacing or 0)
    rule = design.ndrs.get(net.options.get("NONDEFAULTRULE"), {})
    if layer in rule and rule[layer][2]:
        spacing = max(spacing, rule[layer][2])
    return spacing


def anchor_stretch(design, net, element, elements, pins):
    """The stretch of a wire on met1 to met3 that an anchor pin and its gaps
    may take, when it has the room: the free stretch, less what the held
    pieces of the wire beyond it need for the minimum area rule. Alone in the
    scratch design, such a piece would be flagged by the router."""
    if element.kind != "wire" or element.layer not in ECO_METALS:
        return None
    layer, rect = element.shapes[0]
    axis = 0 if element.points[0][1] == element.points[1][1] else 1
    enough = design.library.layer(layer).area or 0
    grid = design.library.grid
    low, high = free_stretch(element, elements, pins)
    if low > rect[axis]:
        piece = rect[:axis + 2] + (low,) + rect[axis + 3:]
        short = enough - remnant_area(piece, layer, element, elements, enough)
        if short > 0:
            low = snap(low - (-short // element.width), grid, up=True)
    if high < rect[axis + 2]:
        piece = rect[:axis] + (high,) + rect[axis + 1:]
        short = enough - remnant_area(piece, layer, element, elements, enough)
        if short > 0:
            high = snap(high + (-short // element.width), grid, up=False)
    gaps = anchor_gaps(design, net, element, (low, high), elements, pins)
    return (low, high) if high - low - sum(gaps) >= ANCHOR_PIN * element.width else None


def anchor_gaps(design, net, wire, stretch, elements, pins):
    """The gaps at the low and the high end of an anchor pin. An end of the
    stretch that no held shape of the net comes near, the free end of the
    wire, needs none: the gap would be empty in the scratch design and
    metal again in the spliced one."""
    layer, rect = wire.shapes[0]
    axis = 0 if wire.points[0][1] == wire.points[1][1] else 1
    gap = anchor_gap(design, net, layer, wire.width)
    shapes = [shape for element in elements if element is not wire for shape in element.shapes] + list(pins)
    gaps = []
    for end, wire_end in zip(stretch, (rect[axis], rect[axis + 2])):
        near = list(rect)
        near[axis], near[axis + 2] = end - gap, end + gap
        free = end == wire_end and not any(shape_layer == layer and touch(other, tuple(near))
                                           for shape_layer, other in shapes)
        gaps.append(0 if free else gap)
    return gaps


def anchor_wires(design, net, candidates, elements, targets):
    """The wires among the candidates that have room for an anchor, nearest to
    the targets first, each with its distance and stretch."""
    wires = []
    pins = metal_pins(design, net)
    for element in candidates:
        stretch = anchor_stretch(design, net, element, elements, pins)
        if stretch:
            wires.append((nearest(element.shapes[0][1], targets), element, stretch))
    wires.sort(key=lambda wire: wire[0])
    return wires[:ANCHOR_CHOICES]


def anchor_split(design, net, wire, stretch):
    """The anchor wire as a pin inside its free stretch and the net's own
    pieces beyond, a gap apart. The router counts a pin that touches another
    net's fixed metal as a short, even where both are fixed, and it keeps
    the spacing to the net's held pieces as to another net."""
    layer, (x1, y1, x2, y2) = wire.shapes[0]
    horizontal = wire.points[0][1] == wire.points[1][1]
    low_gap, high_gap = anchor_gaps(design, net, wire, stretch, design.elements(net), metal_pins(design, net))
    low, high = stretch
    if horizontal:
        pin = (low + low_gap, y1, high - high_gap, y2)
        pieces = [(x1, y1, low, y2), (high, y1, x2, y2)]
    else:
        pin = (x1, low + low_gap, x2, high - high_gap)
        pieces = [(x1, y1, x2, low), (x1, high, x2, y2)]
    pieces = [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
    return layer, pin, pieces, horizontal


def remnant_paths(layer, pieces, horizontal, net_name):
    return [path for piece in pieces for path in rect_paths(layer, piece, horizontal, net_name)]


def access_vias(design, layer):
    """Shape sets of the vias that the router may drop on a pin on this layer,
    each as placed and turned a quarter."""
    found = []
    for name in ACCESS_VIAS:
        via = design.vias.get(name)
        if via is None:
            raise EcoError(f"no via {name} to reach the anchor pins")
        if layer in (via.bottom, via.top):
            found.append(via.shapes)
            found.append([(shape_layer, rotate(rect)) for shape_layer, rect in via.shapes])
    return found


def gap(a, b):
    """Distance between two rectangles, corner to corner where they are apart
    both ways."""
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def clear(rect, layer, obstacles, library):
    spacing = library.layer(layer).spacing or 0
    return all(gap(rect, obstacle) >= spacing for obstacle in obstacles.get(layer, ()))


def escapes(design, layer, x, y, obstacles):
    """True when a wire on the layer can run the escape length from the point
    one way or the other along the layer's direction, at spacing from every
    obstacle."""
    rules = design.library.layer(layer)
    half = rules.width // 2
    length = round(ESCAPE * design.units)
    if rules.direction == "HORIZONTAL":
        runs = [(x - length, y - half, x, y + half), (x, y - half, x + length, y + half)]
    else:
        runs = [(x - half, y - length, x + half, y), (x - half, y, x + half, y + length)]
    return any(clear(run, layer, obstacles, design.library) for run in runs)


def via_site(design, layer, pin, horizontal, obstacles):
    """True when an access via fits somewhere on the centre line of the pin at
    spacing from every obstacle, with room to leave it on its other layer.
    Obstacles come as lists of rectangles by layer. Free stretches of the
    centre line are tried at their ends and middles."""
    axis = 0 if horizontal else 1
    centre = (pin[1 - axis] + pin[3 - axis]) // 2
    grid = design.library.grid
    for shapes in access_vias(design, layer):
        other = next(shape_layer for shape_layer, _ in shapes
                     if shape_layer != layer and design.library.layer(shape_layer).kind == "ROUTING")
        blocked = []
        for shape_layer, rect in shapes:
            spacing = design.library.layer(shape_layer).spacing or 0
            across = (rect[1 - axis] + centre, rect[3 - axis] + centre)
            for obstacle in obstacles.get(shape_layer, ()):
                if obstacle[1 - axis] - spacing < across[1] and across[0] < obstacle[3 - axis] + spacing:
                    blocked.append((obstacle[axis] - spacing - rect[axis + 2],
                                    obstacle[axis + 2] + spacing - rect[axis]))
        free = []
        position = pin[axis]
        for start, stop in sorted(blocked) + [(pin[axis + 2], pin[axis + 2])]:
            if start >= position:
                free.append((position, min(start, pin[axis + 2])))
            position = max(position, stop)
            if position > pin[axis + 2]:
                break
        for low, high in free:
            for place in (low, snap((low + high) // 2, grid, up=False), high):
                if not low <= place <= high:
                    continue
                x, y = (place, centre) if axis == 0 else (centre, place)
                if escapes(design, other, x, y, obstacles):
                    return True
    return False


def anchor_pin(design, kept, targets):
    """The kept connection nearest to the targets, cell pins first."""
    candidates = [connection for connection in kept if connection[0] != "PIN"] or kept

    def distance(connection):
        return min(nearest(rect, targets) for _, rect in design.pin_shapes(*connection))

    best = min(candidates, key=distance)
    return best, distance(best)


def gained_pins(pruned, base):
    """li1 shapes of the pins that nets gained, with the gaining net."""
    targets = []
    for net in pruned.nets.values():
        old = base.nets.get(net.name)
        old_connections = set(old.connections) if old else set()
        for connection in net.connections:
            if connection not in old_connections:
                targets.extend((rect, connection, net.name)
                               for layer, rect in pruned.pin_shapes(*connection) if layer == "li1")
    return targets


def covering(net, elements, targets, bins, found, own):
    """Gained pins under met1 of another net, which the router may find no way
    into, and gained pins under the gaining net's own met1."""
    for element in elements:
        for layer, rect in element.shapes:
            if layer == "met1":
                near = {index for key in bin_keys(rect, BIN_SIZE) for index in bins.get(key, ())}
                for index in near:
                    pin_rect, connection, owner = targets[index]
                    if touch(rect, pin_rect):
                        if net.name == owner:
                            own.add(connection)
                        else:
                            found.setdefault(connection, set()).add(net.name)


def hold(args, library):
    pruned = load(args.pruned, library)
    base = load(args.base, library, wiring=False)
    lines = [f"scratch design of {args.pruned} against {args.base}", ""]
    if "SPECIALNETS" not in pruned.sections or "PINS" not in pruned.sections:
        raise EcoError(f"{args.pruned}: no SPECIALNETS or PINS section")
    net_chunks = []
    anchor_chunks = []
    held_chunks = {}
    moved_pins = {}
    branches = joins = merged = new = unclear = 0

    # An anchor near a violation that an earlier route left is passed over,
    # so that the retry offers the router another wire and room there.
    avoided = [box for path in args.avoid for kind, sources, layer, box in router_violations(path, library)
               if not own_net(sources)]

    # branch nets and their anchor choices
    plans = []
    areas = []
    area_bins = {}
    escape = round(ESCAPE * pruned.units)
    access_layers = {layer for name in ACCESS_VIAS if name in pruned.vias for layer, _ in pruned.vias[name].shapes}
    reach = (max(max(abs(value) for value in rect) for name in ACCESS_VIAS if name in pruned.vias
                 for _, rect in pruned.vias[name].shapes)
             + max(library.layer(layer).spacing or 0 for layer in access_layers) + escape)
    for net in pruned.nets.values():
        for suffix in (BRANCH, JOIN):
            if net.name.endswith(suffix) or net.name + suffix in pruned.nets:
                raise EcoError(f"net {net.name}: the name clashes with the branch suffix {suffix}")
        if net.name in pruned.specialnets:
            raise EcoError(f"net {net.name} is in SPECIALNETS and NETS")
        old = base.nets.get(net.name)
        old_connections = set(old.connections) if old else set()
        current = set(net.connections)
        gained = [connection for connection in net.connections if connection not in old_connections]
        kept = [connection for connection in net.connections if connection in old_connections]
        lost = [connection for connection in (old.connections if old else []) if connection not in current]
        if not gained and not lost:
            continue
        elements = pruned.elements(net)
        if gained and not kept:
            if elements:
                raise EcoError(f"net {net.name} keeps wiring but none of its old pins")
            net_chunks.append(pruned.net_chunk(net))
            held_chunks[net.name] = None
            new += 1
            lines.append(f"new net {net.name}: " + " ".join(connection_name(c) for c in net.connections))
            continue
        pieces = net_pieces(pruned, net, kept)
        floating = [piece for piece in pieces if not piece[1]]
        pieces = [piece for piece in pieces if piece[1]]
        if floating:
            lines.append(f"warning: net {net.name} has {len(floating)} pieces of wiring that reach no pin")
        if not gained and len(pieces) < 2:
            net.paths = None
            continue
        # A net that the prune split gets an anchor on every piece, placed
        # near the pins it gained or lost, where the pieces were cut apart.
        if len(pieces) > 1:
            groups = [([elements[index] for index in indices], connections) for indices, connections in pieces]
            places = ([pin_centre(pruned, [connection]) for connection in gained]
                      + [pin_centre(base, [connection]) for connection in lost])
        else:
            groups = [(elements, kept)]
            places = [pin_centre(pruned, gained)]
        choices = []
        for candidates, connections in groups:
            wires = anchor_wires(pruned, net, candidates, elements, places)
            for distance, wire, stretch in wires:
                layer, pin, pieces_beyond, horizontal = anchor_split(pruned, net, wire, stretch)
                for key in bin_keys(grow(pin, reach), BIN_SIZE):
                    area_bins.setdefault(key, []).append(len(areas))
                areas.append((grow(pin, reach), {}))
            choices.append((wires, connections, len(areas) - len(wires)))
        plans.append((net, gained, elements, places, len(pieces), choices))
        held_chunks[net.name] = None

    # shapes near the anchor choices, and held wiring of the other nets
    targets = gained_pins(pruned, base)
    pin_bins = {}
    for index, (rect, _, _) in enumerate(targets):
        for key in bin_keys(rect, BIN_SIZE):
            pin_bins.setdefault(key, []).append(index)
    covered = {}
    own = set()

    def near(layer, rect, owner):
        if layer not in access_layers:
            return
        for index in {index for key in bin_keys(rect, BIN_SIZE) for index in area_bins.get(key, ())}:
            if touch(rect, areas[index][0]):
                areas[index][1].setdefault(layer, []).append((rect, owner))

    for nets in (pruned.specialnets, pruned.nets):
        for net in nets.values():
            elements = pruned.elements(net)
            for element in elements:
                for layer, rect in element.shapes:
                    near(layer, rect, id(element))
            if net.special:
                net.paths = None
                continue
            covering(net, elements, targets, pin_bins, covered, own)
            if net.name in held_chunks:
                continue
            use = net.options.get("USE", "SIGNAL")
            held_chunks[net.name] = (f"    - {net.name}{connections_text(net.connections)} + USE {use}"
                                     + wiring_text(held_paths(pruned, elements, net.name), True) + " ;\n")
            net.paths = None
    for name, component in pruned.components.items():
        macro = library.macros.get(component.master)
        if macro is None:
            raise EcoError(f"no LEF macro {component.master} for {name}")
        size = max(macro.width, macro.height)
        if any(key in area_bins for key in bin_keys((component.x, component.y, component.x + size,
                                                     component.y + size), BIN_SIZE)):
            for layer, rect in pruned.cell_shapes(name):
                near(layer, rect, None)
    for name, (net_name, shapes, chunk) in pruned.pins.items():
        for layer, rect in shapes:
            near(layer, rect, None)

    # anchors
    for net, gained, elements, places, count, choices in plans:
        use = net.options.get("USE", "SIGNAL")
        branch = net.name + (BRANCH if gained else JOIN)
        lines.append(f"{'branch' if gained else 'join'} {branch}")
        if gained:
            lines.append("  gained: " + " ".join(connection_name(c) for c in gained))
        if count > 1:
            lines.append(f"  pieces: {count}")
        reference = "the nearest gained or lost pin" if count > 1 else "the gained pins' centre"
        anchors = []
        anchored = set()
        extra_paths = []
        for number, (wires, connections, first) in enumerate(choices):
            name = branch if number == 0 else f"{branch}_{number + 1}"
            # The anchor is a wire of the net itself, offered to the router as a
            # pin of the branch. An old pin of the net would carry the net's own
            # via and wire, which the router takes for another net's metal and
            # which often leave it no way into the pin.
            # The nearest wire with a clear via site is taken, or the nearest
            # of all when none has one.
            if wires:
                chosen = None
                passed = []
                for offset, (distance, wire, stretch) in enumerate(wires):
                    layer, pin, pieces_beyond, horizontal = anchor_split(pruned, net, wire, stretch)
                    if any(touch(grow(pin, escape), box) for box in avoided):
                        passed.append(offset)
                        continue
                    obstacles = {}
                    for shape_layer, shapes in areas[first + offset][1].items():
                        obstacles[shape_layer] = [rect for rect, owner in shapes if owner != id(wire)]
                    obstacles.setdefault(layer, []).extend(pieces_beyond)
                    if via_site(pruned, layer, pin, horizontal, obstacles):
                        chosen = offset
                        break
                note = ""
                if chosen is None:
                    chosen = next((offset for offset in range(len(wires)) if offset not in passed), 0)
                    unclear += 1
                    note = ", no clear via site on any choice"
                if chosen:
                    note += f", choice {chosen + 1} of {len(wires)}"
                if passed:
                    note += f", {len(passed)} passed over for an earlier violation"
                distance, wire, stretch = wires[chosen]
                if name in pruned.pins:
                    raise EcoError(f"anchor pin {name}: the design has a pin of that name")
                anchored.add(id(wire))
                layer, (x1, y1, x2, y2), pieces_beyond, horizontal = anchor_split(pruned, net, wire, stretch)
                extra_paths.extend(remnant_paths(layer, pieces_beyond, horizontal, net.name))
                anchor_chunks.append(f"    - {name} + NET {branch} + DIRECTION INOUT + USE {use}\n"
                                     f"      + PORT\n        + LAYER {layer} ( 0 0 ) ( {x2 - x1} {y2 - y1} )\n"
                                     f"        + FIXED ( {x1} {y1} ) N ;\n")
                anchors.append(("PIN", name))
                lines.append(f"  anchor: {wire.describe()} as pin {name} ( {x1} {y1} ) ( {x2} {y2} ), "
                             f"{distance / pruned.units:.2f} um from {reference}{note}")
            elif connections:
                anchor, distance = anchor_pin(pruned, connections, places)
                anchors.append(anchor)
                if anchor[0] == "PIN":
                    moved_pins[anchor[1]] = branch
                else:
                    # The net's own metal over a cell pin that anchors a branch
                    # is left out of the held wiring, which would shut the pin
                    # in (DRT-0073 on eco1's _052134_/D, run r25). It stays in
                    # the spliced design, where the branch meets it as its own.
                    # Only short pieces go, inside 0.5 um of the pin, so that
                    # no other branch can take the room of a longer wire.
                    pin_rects = [rect for _, rect in pruned.pin_shapes(*anchor)]
                    room = [grow(pin, round(0.5 * pruned.units)) for pin in pin_rects]
                    for element in elements:
                        shapes = [rect for layer, rect in element.shapes if layer in ("li1", "mcon", "met1")]
                        if (shapes and len(shapes) == len(element.shapes)
                                and any(overlap(rect, pin) for rect in shapes for pin in pin_rects)
                                and all(any(covers([area], rect) for area in room) for rect in shapes)):
                            anchored.add(id(element))
                lines.append(f"  anchor: pin {connection_name(anchor)} (no wire on met1 to met3 with room), "
                             f"{distance / pruned.units:.2f} um from {reference}")
            else:
                raise EcoError(f"net {net.name}: a piece of its wiring has neither a pin nor a wire for an anchor")
        for component, pin in gained:
            if component == "PIN":
                moved_pins[pin] = branch
        options = f" + USE {use}"
        if "NONDEFAULTRULE" in net.options:
            options += f" + NONDEFAULTRULE {net.options['NONDEFAULTRULE']}"
        net_chunks.append(f"    - {branch}{connections_text(gained + anchors)}{options} ;\n")
        if gained and count > 1:
            merged += 1
        elif gained:
            branches += 1
        else:
            joins += 1
        held_connections = [connection for connection in net.connections
                            if connection not in gained and connection not in anchors]
        held_elements = [element for element in elements if id(element) not in anchored]
        paths = held_paths(pruned, held_elements, net.name) + extra_paths
        held_chunks[net.name] = (f"    - {net.name}{connections_text(held_connections)} + USE {use}"
                                 + wiring_text(paths, True) + " ;\n")
        net.paths = None

    pin_chunks = []
    for name, (net_name, shapes, chunk) in pruned.pins.items():
        text = pruned.text[chunk[0]:chunk[3]]
        if name in moved_pins:
            marker = f"+ NET {net_name} "
            if text.count(marker) != 1:
                raise EcoError(f"PINS {name}: no single '{marker.strip()}' to move to {moved_pins[name]}")
            text = text.replace(marker, f"+ NET {moved_pins[name]} ")
            lines.append(f"port {name} moved to {moved_pins[name]}")
        pin_chunks.append(text)
    for connection, names in covered.items():
        lines.append(f"warning: gained pin {connection_name(connection)} lies under met1 of {' '.join(sorted(names))}")
    for connection in sorted(own):
        lines.append(f"note: gained pin {connection_name(connection)} lies under met1 of its own net")
    held = [held_chunks[name] for name in pruned.nets if held_chunks.get(name)]
    replace = {"PINS": pin_chunks + anchor_chunks, "SPECIALNETS": pruned.chunks("SPECIALNETS") + held,
               "NETS": net_chunks}
    pruned.write(args.out, replace)
    lines.insert(1, f"{len(held)} nets held as special wiring, {branches} branch nets, {joins} join nets, "
                 f"{merged} branch nets that also join pieces, {new} new nets to route")
    lines.insert(2, f"{len(covered)} gained pins under another net's met1, {len(own)} under their own net's met1, "
                 f"{unclear} anchors with no clear via site")
    return lines


# splice

VIOLATION = re.compile(r"violation type: *(.*)\n\s*srcs: *(.*)\n\s*bbox = \( *([-\d.]+), *([-\d.]+) *\) - "
                       r"\( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def router_violations(path, library):
    """The violations of the router's report, as type, sources, layer and box."""
    with open(path) as handle:
        text = handle.read()
    found = []
    for match in VIOLATION.finditer(text):
        kind, sources, *corners, layer = match.groups()
        x1, y1, x2, y2 = (library.dbu(value) for value in corners)
        found.append((kind, sources.split(), layer, (x1, y1, max(x2, x1 + 1), max(y2, y1 + 1))))
    if len(found) != text.count("violation type:"):
        raise EcoError(f"{path}: {text.count('violation type:')} violations, {len(found)} of them understood")
    return found


def own_net(sources):
    """The net, when the sources of a violation are a branch and its own net."""
    names = sorted(sources)
    if len(names) != 2 or not names[0].startswith("net:"):
        return None
    owner = names[0][len("net:"):]
    return owner if names[1] in (f"net:{owner}{BRANCH}", f"net:{owner}{JOIN}") else None


# Kinds of violation that can lie inside the metal of one held net alone:
# the prune's cuts can leave a slit between two of its shapes, which the
# checker reports as spacing or a hole within the net and as narrow metal
# at the slit's ends (eco2 on trial base b18, run r25).
SLIT_KINDS = ("Metal Spacing", "Min Hole", "Min Width")


def held_net(kind, sources):
    """The held net, when a violation of a slit kind names one held net and
    nothing else."""
    names = [name for name in sources if name != "net:"]
    if kind not in SLIT_KINDS or len(names) != 1 or not names[0].startswith("net:"):
        return None
    owner = names[0][len("net:"):]
    if owner.endswith(BRANCH) or owner.endswith(JOIN):
        return None
    return owner


def held_slits(path, design, library):
    """The patches that close the slits in held nets: for each held net with
    violations of slit kinds alone, the spacing and hole boxes that its metal
    leaves open, narrower than the layer's width, each of them touching the
    net's metal on two opposite sides. The narrow-metal boxes must then lie
    inside a patch or beside one. Returns {net: [(layer, box)]}, or raises
    where a violation is not such a slit."""
    found = {}
    for kind, sources, layer, box in router_violations(path, library):
        owner = held_net(kind, sources)
        if owner is not None:
            found.setdefault(owner, []).append((kind, layer, box))
    patches = {}
    for owner, faults in found.items():
        net = design.nets.get(owner)
        if net is None:
            raise EcoError(f"router violation at {faults[0][2]}: no net {owner}")
        shapes = [(shape_layer, rect) for element in design.elements(net) for shape_layer, rect in element.shapes]
        slits = []
        for kind, layer, box in faults:
            if kind == "Min Width":
                continue
            width = library.layer(layer).width
            rects = [rect for shape_layer, rect in shapes if shape_layer == layer and touch(rect, box)]
            if covers(rects, box) or min(box[2] - box[0], box[3] - box[1]) >= width:
                raise EcoError(f"router violation {kind} on {layer} at {box} within {owner}: not a slit")
            across_x = any(rect[2] <= box[0] for rect in rects) and any(rect[0] >= box[2] for rect in rects)
            across_y = any(rect[3] <= box[1] for rect in rects) and any(rect[1] >= box[3] for rect in rects)
            if not (across_x or across_y):
                raise EcoError(f"router violation {kind} on {layer} at {box} within {owner}: "
                               f"the net's metal does not close it on two sides")
            slits.append((layer, box))
        for kind, layer, box in faults:
            if kind == "Min Width" and not any(slit_layer == layer and touch(grow(slit, 1), box)
                                               for slit_layer, slit in slits):
                raise EcoError(f"router violation {kind} on {layer} at {box} within {owner}: beside no slit")
        patches[owner] = slits
    return patches


def own_violations(path, design, library):
    """Checks that every violation of the router lies between a branch and the
    held metal of its own net, and that the spliced net's metal covers it,
    so that it is gone in the spliced design. A slit narrower than the
    layer's width that the net's metal leaves open is filled with a patch:
    any wire that comes near the patch comes as near to the shapes on both
    sides of it, which the router kept at spacing."""
    lines = []
    slits = held_slits(path, design, library)
    for owner, boxes in slits.items():
        net = design.nets[owner]
        for layer, box in boxes:
            patch = Path("ROUTED", layer)
            patch.items = [("pt", box[0], box[1], None), ("rect", 0, 0, box[2] - box[0], box[3] - box[1])]
            design.path_elements(patch, net, f"net {owner}")
            net.paths = design.net_paths(net) + [patch]
            net.edited = True
            lines.append(f"router violation in held net {owner} on {layer} at {box}: slit closed with a patch")
    for kind, sources, layer, box in router_violations(path, library):
        if held_net(kind, sources) in slits:
            continue
        owner = own_net(sources)
        if owner is None:
            raise EcoError(f"router violation {kind} on {layer} at {box} between {' '.join(sources)}: "
                           f"not between a branch and its own net")
        net = design.nets.get(owner)
        if net is None:
            raise EcoError(f"router violation {kind} at {box}: no net {owner}")
        rects = [rect for element in design.elements(net) for shape_layer, rect in element.shapes
                 if shape_layer == layer and touch(rect, box)]
        if covers(rects, box):
            lines.append(f"router violation {kind} on {layer} at {box} of {owner}: covered by the net's own metal")
            continue
        if min(box[2] - box[0], box[3] - box[1]) >= library.layer(layer).width:
            raise EcoError(f"router violation {kind} on {layer} at {box} between {' '.join(sources)}: "
                           f"the net's own metal leaves it open in the spliced design")
        patch = Path("ROUTED", layer)
        patch.items = [("pt", box[0], box[1], None), ("rect", 0, 0, box[2] - box[0], box[3] - box[1])]
        design.path_elements(patch, net, f"net {owner}")
        net.paths = design.net_paths(net) + [patch]
        net.edited = True
        lines.append(f"router violation {kind} on {layer} at {box} of {owner}: slit filled with a patch")
    return lines


def splice(args, library):
    pruned = load(args.pruned, library)
    routed = load(args.routed, library)
    lines = [f"splice of {args.routed} into {args.pruned}", ""]
    if set(routed.components) != set(pruned.components):
        extra = sorted(set(routed.components) - set(pruned.components))
        gone = sorted(set(pruned.components) - set(routed.components))
        raise EcoError(f"the routed design has other cells: {len(extra)} new such as {extra[:3]}, "
                       f"{len(gone)} gone such as {gone[:3]}")
    found = {}
    for nets in (routed.specialnets, routed.nets):
        for name, net in nets.items():
            found.setdefault(name, set()).update(net.connections)
    for net in pruned.nets.values():
        have = found.get(net.name, set()) | found.get(net.name + BRANCH, set()) | found.get(net.name + JOIN, set())
        missing = [connection for connection in net.connections if connection not in have]
        if missing:
            raise EcoError(f"net {net.name}: pins {' '.join(connection_name(c) for c in missing[:4])} are in none of "
                           f"{net.name}, {net.name + BRANCH} and {net.name + JOIN} of the routed design "
                           f"(branch net missing?)")
    new_vias = []
    edited = []
    for name, net in routed.nets.items():
        if name in routed.specialnets:
            if routed.net_paths(net):
                raise EcoError(f"net {name}: the router wired a held net")
            continue
        branch = next((suffix for suffix in (BRANCH, JOIN) if name.endswith(suffix)), None)
        target_name = name[:-len(branch)] if branch else name
        target = pruned.nets.get(target_name)
        if target is None:
            raise EcoError(f"net {name} of the routed design belongs to no net of {args.pruned}")
        paths = routed.net_paths(net)
        if not paths:
            if branch or len(net.connections) > 1:
                raise EcoError(f"net {name} is not routed")
            continue
        if net.options.get("NONDEFAULTRULE") != target.options.get("NONDEFAULTRULE"):
            raise EcoError(f"net {name}: rule {net.options.get('NONDEFAULTRULE')} against "
                           f"{target.options.get('NONDEFAULTRULE')} of {target_name}")
        counts = Counter()
        for path in paths:
            for element in path.elements:
                if not eco_layers(element, routed):
                    raise EcoError(f"net {name}: {element.describe()} is outside met1 to met3 and their vias")
                counts[element_kind(element)] += 1
                if element.kind == "via" and element.via not in pruned.vias:
                    if element.via not in routed.via_chunks:
                        raise EcoError(f"net {name}: via {element.via} has no definition")
                    new_vias.append(element.via)
                elif element.kind == "via" and element.via in routed.via_chunks and element.via in pruned.via_chunks:
                    if pruned.vias[element.via].shapes != routed.vias[element.via].shapes:
                        raise EcoError(f"via {element.via} differs between the two designs")
        target.paths = pruned.net_paths(target) + paths
        target.edited = True
        edited.append(target)
        lines.append(f"{target_name} <- {name}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    lines += own_violations(args.drc, pruned, library)
    replace = {"NETS": [pruned.net_chunk(net) for net in pruned.nets.values()]}
    new_vias = sorted(set(new_vias))
    if new_vias:
        if "VIAS" not in pruned.sections:
            raise EcoError(f"{args.pruned}: no VIAS section for vias {new_vias}")
        replace["VIAS"] = pruned.chunks("VIAS") + [routed.text[routed.via_chunks[via][0]:routed.via_chunks[via][3]]
                                                   for via in new_vias]
        lines.append("vias added: " + " ".join(new_vias))
    pruned.write(args.out, replace)
    lines.append("")
    for net in edited:
        joined, floating = pin_groups(pruned, net)
        state = "connected" if len(joined) <= 1 else f"OPEN, {len(joined)} groups of pins"
        lines.append(f"{net.name}: {len(net.connections)} pins {state}, {floating} pieces reach no pin")
    lines.insert(1, f"{len(edited)} nets take new wiring")
    return lines


# connectivity

def connected(args, library):
    design = load(args.def_file, library, wiring=False)
    lines = [f"connectivity of {args.def_file}", ""]
    names = list(args.nets)
    if args.all:
        for nets in (design.nets, design.specialnets):
            names += [name for name, net in nets.items() if net.use not in ("POWER", "GROUND")]
    elif args.base:
        base = load(args.base, library, wiring=False)
        changed = [name for name, net in design.nets.items()
                   if name not in base.nets or design.net_chunk(net) != base.net_chunk(base.nets[name])]
        lines.append(f"{len(changed)} nets differ from {args.base}")
        names += changed
    if not names:
        raise EcoError("no nets to check")
    opens = floating_nets = 0
    for name in names:
        net = design.nets.get(name) or design.specialnets.get(name)
        if net is None:
            raise EcoError(f"no net {name} in {args.def_file}")
        joined, floating = pin_groups(design, net)
        net.paths = None
        if len(joined) > 1:
            opens += 1
            lines.append(f"{name}: OPEN, {len(net.connections)} pins in {len(joined)} groups")
            for group in joined:
                lines.append("  " + " ".join(connection_name(connection) for connection in group))
        elif not args.all:
            lines.append(f"{name}: {len(net.connections)} pins connected")
        if floating:
            floating_nets += 1
            lines.append(f"{name}: {floating} pieces of wiring reach no pin")
    lines.insert(1, f"{len(names)} nets, {opens} open, {floating_nets} with wiring that reaches no pin")
    if opens:
        lines.append("")
        lines.append("FAIL")
    return lines, opens


# blocked spares

def contact_sites(rects, cut, pads, spacing, obstacles):
    """Centres, with the pad used, where an mcon fits on a li1 pin of these
    rectangles with its met1 pad at spacing from every met1 obstacle. The
    free centres form rectangles whose corners lie on the edges that the pin
    and the zones forbidden by the obstacles set, so only those corners are
    tried."""
    for pad in pads:
        zones = [(rect[0] - spacing - pad[2], rect[1] - spacing - pad[3], rect[2] + spacing - pad[0],
                  rect[3] + spacing - pad[1]) for rect in obstacles]
        xs = {x for rect in rects for x in (rect[0] - cut[0], rect[2] - cut[2])}
        ys = {y for rect in rects for y in (rect[1] - cut[1], rect[3] - cut[3])}
        xs |= {x for zone in zones for x in (zone[0], zone[2]) if min(xs) < x < max(xs)}
        ys |= {y for zone in zones for y in (zone[1], zone[3]) if min(ys) < y < max(ys)}
        for x in sorted(xs):
            for y in sorted(ys):
                if any(zone[0] < x < zone[2] and zone[1] < y < zone[3] for zone in zones):
                    continue
                if covers(rects, (x + cut[0], y + cut[1], x + cut[2], y + cut[3])):
                    yield x, y, pad


def contact_grid(rects, cut, pads, spacing, obstacles, step):
    """Centres on a grid where an mcon fits as in contact_sites, with the
    spacing measured corner to corner."""
    for pad in pads:
        for rect in rects:
            for x in range(rect[0] - cut[0], rect[2] - cut[2] + 1, step):
                for y in range(rect[1] - cut[1], rect[3] - cut[3] + 1, step):
                    placed = (x + pad[0], y + pad[1], x + pad[2], y + pad[3])
                    if all(gap(placed, obstacle) >= spacing for obstacle in obstacles):
                        yield x, y, pad


def contact_core(rects, cut, pads):
    """The part of met1 that every contact on the pin covers, or None."""
    core = None
    for pad in pads:
        for rect in rects:
            left, low = rect[2] - cut[2] + pad[0], rect[3] - cut[3] + pad[1]
            right, high = rect[0] - cut[0] + pad[2], rect[1] - cut[1] + pad[3]
            if left >= right or low >= high:
                return None
            core = (left, low, right, high) if core is None else (max(core[0], left), max(core[1], low),
                                                                   min(core[2], right), min(core[3], high))
            if core[0] >= core[2] or core[1] >= core[3]:
                return None
    return core


def way_out(design, x, y, via, obstacles, siblings):
    """True when the router can leave a contact at the point: by a via up whose
    pads fit and with an escape above it, or by a met1 wire of the escape
    length to either side that passes over no contact of the cell's other
    pins."""
    library = design.library
    for shapes in (via.shapes, [(layer, rotate(rect)) for layer, rect in via.shapes]):
        if all(clear((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), layer, obstacles, library)
               for layer, rect in shapes) and escapes(design, via.top, x, y, obstacles):
            return True
    planar = dict(obstacles)
    planar["met1"] = obstacles.get("met1", []) + siblings
    return escapes(design, "met1", x, y, planar)


def blocked(args, library):
    design = load(args.def_file, library, wiring=False)
    lines = [f"spare pins of {args.def_file} that other nets' metal closes", ""]
    if CONTACT not in design.vias:
        raise EcoError(f"no via {CONTACT} for the contact on a li1 pin")
    contact = dict(design.vias[CONTACT].shapes)
    if set(contact) != {"li1", "mcon", "met1"}:
        raise EcoError(f"via {CONTACT} has layers {sorted(contact)}, not li1, mcon and met1")
    up = next((design.vias[name] for name in ACCESS_VIAS if name in design.vias
               and design.vias[name].bottom == "met1"), None)
    if up is None:
        raise EcoError(f"none of the vias {' '.join(ACCESS_VIAS)} leads up from met1")
    cut = contact["mcon"]
    pads = (contact["met1"], rotate(contact["met1"]))
    spacing = library.layer("met1").spacing
    if spacing is None:
        raise EcoError("met1 has no spacing in the LEF")
    layers = {layer for layer, _ in up.shapes}
    reach = spacing + max(max(abs(value) for value in rect) for _, rect in up.shapes) + round(ESCAPE * design.units)
    tie = {}
    for nets in (design.nets, design.specialnets):
        for name, net in nets.items():
            for connection in net.connections:
                tie[connection] = name

    # spare pins and the bins around them
    pins = []
    bins = {}
    for name, component in design.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        macro = library.macros.get(component.master)
        if macro is None:
            raise EcoError(f"no LEF macro {component.master} for {name}")
        signals = sorted(set(macro.pins) - macro.supplies)
        shapes = {pin: [rect for layer, rect in design.pin_shapes(name, pin) if layer == "li1"] for pin in signals}
        for pin in signals:
            rects = shapes[pin]
            if not rects:
                continue
            cores = [contact_core(shapes[other], cut, pads) for other in signals if other != pin and shapes[other]]
            siblings = [core for core in cores if core]
            area = (min(rect[0] for rect in rects) - reach, min(rect[1] for rect in rects) - reach,
                    max(rect[2] for rect in rects) + reach, max(rect[3] for rect in rects) + reach)
            index = len(pins)
            pins.append(((name, pin), tie.get((name, pin)), rects, siblings, area, []))
            for key in bin_keys(area, BIN_SIZE):
                bins.setdefault(key, []).append(index)

    # metal of every net near them
    for nets in (design.nets, design.specialnets):
        for name, net in nets.items():
            for element in design.elements(net):
                for layer, rect in element.shapes:
                    if layer not in layers:
                        continue
                    near = {index for key in bin_keys(rect, BIN_SIZE) for index in bins.get(key, ())}
                    for index in near:
                        connection, owner, _, _, area, obstacles = pins[index]
                        if owner != name and overlap(rect, area):
                            obstacles.append((layer, rect, name))
            net.paths = None

    closed = {}
    for connection, owner, rects, siblings, _, obstacles in pins:
        by_layer = {}
        for layer, rect, _ in obstacles:
            by_layer.setdefault(layer, []).append(rect)
        met1 = by_layer.get("met1", [])
        sites = [site for rect in rects for site in contact_sites([rect], cut, pads, spacing, met1)]
        if not sites and len(rects) > 1:
            sites = list(contact_sites(rects, cut, pads, spacing, met1))
        if not any(way_out(design, x, y, up, by_layer, siblings) for x, y, _ in sites):
            # The corners miss the places that only the corner to corner
            # spacing allows, so a closed pin is tried again on a fine grid.
            sites = list(contact_grid(rects, cut, pads, spacing, met1, 2 * library.grid))
        if not sites:
            kind = "no contact site"
        elif not any(way_out(design, x, y, up, by_layer, siblings) for x, y, _ in sites):
            kind = "no way out"
        else:
            continue
        closed.setdefault(kind, set()).add(connection[0])
        names = sorted({name for layer, rect, name in obstacles if any(overlap(rect, grow(pin_rect, reach))
                                                                       for pin_rect in rects)})
        lines.append(f"{connection_name(connection)} (tied to {owner or 'no net'}): {kind}, "
                     f"metal of {' '.join(names)}")
    cells = len({connection[0] for connection, *_ in pins})
    counts = {kind: sum(line.split(": ", 1)[1].startswith(kind) for line in lines[2:])
              for kind in ("no contact site", "no way out")}
    lines.insert(1, f"{counts['no contact site']} of {len(pins)} spare pins have no contact site clear of other "
                 f"nets' met1, on {len(closed.get('no contact site', ()))} of {cells} spare cells; "
                 f"{counts['no way out']} more have no way out, on "
                 f"{len(closed.get('no way out', set()) - closed.get('no contact site', set()))} more cells")
    return lines


def crowded(args, library):
    """Cells of the patched design that lie near a violation that the router
    left, other than one between a branch and its own net or a slit in a
    held net. A binding made again without them offers the router other
    pins. Freed cells of the base are spares too, so every cell but fill
    and taps is listed: on eco2's repair a freed buf_1 whose two pins took
    new branches shorted in every round while only spare_ cells were."""
    design = load(args.def_file, library, wiring=False)
    reach = round(args.reach * design.units)
    lines = [f"spares of {args.def_file} near the violations of {args.drc}", ""]
    boxes = [box for kind, sources, layer, box in router_violations(args.drc, library)
             if own_net(sources) is None and held_net(kind, sources) is None]
    near = set()
    for name, component in design.components.items():
        if re.search(r"__(fill|decap|tapvpwrvgnd)_", component.master):
            continue
        cell = library.macros.get(component.master)
        if cell is None:
            raise EcoError(f"no LEF macro {component.master} for {name}")
        x, y = component.x, component.y
        width, height = cell.width, cell.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outline = (x - reach, y - reach, x + width + reach, y + height + reach)
        if any(overlap(outline, box) for box in boxes):
            near.add(name)
    for name in sorted(near):
        lines.append(f"{name}/- (tied to -): near a violation")
    lines.insert(1, f"{len(near)} cells within {args.reach} um of {len(boxes)} violations")
    return lines


# run

def load(path, library, wiring=True):
    """Reads a DEF. With wiring, every net's routing is parsed once, so that
    no statement the tool cannot read goes through unseen."""
    start = time.time()
    design = DefFile(path, library)
    if wiring:
        for nets in (design.specialnets, design.nets):
            for net in nets.values():
                design.net_paths(net)
                net.paths = None
    print(f"eco_route: read {path} in {time.time() - start:.0f} s", file=sys.stderr)
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", help="LEF file, tech LEF first (default: ECO_LEFS)")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prune", help="cut back the branches to pins that left their nets")
    command.add_argument("--base", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("hold", help="write the scratch design for the router")
    command.add_argument("--pruned", required=True)
    command.add_argument("--base", required=True)
    command.add_argument("--avoid", action="append", default=[],
                         help="violation report of an earlier route, whose anchors are not taken again")
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("splice", help="add the router's branch wiring to the pruned design")
    command.add_argument("--pruned", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--drc", required=True, help="the router's violation report")
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("connected", help="check that each net's pins form one piece")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--all", action="store_true", help="every net but supplies")
    command.add_argument("--base", help="every net whose statement differs from this DEF's")
    command.add_argument("nets", nargs="*")
    command = commands.add_parser("crowded", help="list the spare cells near the violations that a route left")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--drc", required=True, help="the router's violation report")
    command.add_argument("--reach", type=float, default=1.0, help="um around each spare cell")
    command.add_argument("--out", dest="report", required=True)
    command = commands.add_parser("blocked", help="list the spare pins that other nets' met1 leaves no contact site")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", dest="report", required=True)
    args = parser.parse_args()

    lefs = args.lef or os.environ.get("ECO_LEFS", "").split()
    if not lefs:
        print("eco_route: no LEF files (--lef or ECO_LEFS)")
        return 1
    status = 0
    try:
        first = {"prune": "base", "hold": "pruned", "splice": "pruned", "connected": "def_file",
                 "blocked": "def_file", "crowded": "def_file"}[args.command]
        library = read_library(lefs, def_units(getattr(args, first)))
        if args.command == "connected":
            lines, opens = connected(args, library)
            status = 1 if opens else 0
        else:
            lines = {"prune": prune, "hold": hold, "splice": splice, "blocked": blocked,
                     "crowded": crowded}[args.command](args, library)
    except (DefError, EcoError, OSError) as error:
        print(f"eco_route {args.command}: {error}")
        return 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_route {args.command}: " + lines[1])
    return status


if __name__ == "__main__":
    sys.exit(main())
