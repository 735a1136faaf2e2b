#!/usr/bin/env python3
"""Net routing of a DEF as elements with their shapes, written back in place."""

import argparse
import re
import sys
from decimal import Decimal

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NET_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_STATUS = ("ROUTED", "FIXED", "COVER", "SHIELD")
NET_OPTIONS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT")
SPECIAL_OPTIONS = ("USE", "SOURCE", "WEIGHT", "VOLTAGE")
COMPONENT_OPTIONS = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")

NET_WIRING = re.compile(r"\s+\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s")
SPECIAL_WIRING = re.compile(r"\s+\+\s+(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA)\s")
LEF_TOKEN = re.compile(r'"[^"]*"|#.*|[^\s"]+')


class DefError(Exception):
    pass


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def place(orient, x, y, width, height):
    """A point of a macro's frame, for a macro placed at the origin."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise DefError(f"orientation {orient} not understood")


def place_rect(orient, rect, width, height):
    x1, y1 = place(orient, rect[0], rect[1], width, height)
    x2, y2 = place(orient, rect[2], rect[3], width, height)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# library

class Layer:
    __slots__ = ("name", "kind", "index", "width", "spacing", "area", "direction")

    def __init__(self, name, kind, index):
        self.name = name
        self.kind = kind
        self.index = index
        self.width = None
        self.spacing = None
        self.area = None
        self.direction = None


class Via:
    __slots__ = ("name", "shapes", "bottom", "cut", "top")

    def __init__(self, name, shapes, library, where):
        self.name = name
        self.shapes = shapes
        names = sorted({layer for layer, _ in shapes}, key=lambda layer: library.layer(layer, where).index)
        if len(names) != 3 or library.layers[names[1]].kind != "CUT":
            raise DefError(f"{where}: via {name} has layers {names}, not metal, cut and metal")
        self.bottom, self.cut, self.top = names


class Macro:
    __slots__ = ("name", "width", "height", "origin", "pins", "supplies", "obstructions")

    def __init__(self, name):
        self.name = name
        self.width = self.height = 0
        self.origin = (0, 0)
        self.pins = {}
        self.supplies = set()
        self.obstructions = []


class LefCursor:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for token in LEF_TOKEN.findall(line):
                    if token.startswith("#"):
                        break
                    if token.endswith(";") and token != ";":
                        self.tokens.append((token[:-1], number))
                        self.tokens.append((";", number))
                    else:
                        self.tokens.append((token, number))
        self.position = 0

    def more(self):
        return self.position < len(self.tokens)

    def peek(self):
        return self.tokens[self.position][0] if self.more() else None

    def take(self):
        if not self.more():
            raise DefError(f"{self.path}: unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def fail(self, message):
        number = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        raise DefError(f"{self.path} line {number}: {message}")

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            if self.take() == "END" and self.peek() == name:
                self.take()
                return


class Library:
    """Layers, vias and macros of the LEF files, in database units."""

    def __init__(self, units=1000):
        self.units = units
        self.grid = 1
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def dbu(self, value):
        return int((Decimal(value) * self.units).to_integral_value())

    def layer(self, name, where="LEF"):
        if name not in self.layers:
            raise DefError(f"{where}: layer {name} is in no LEF")
        return self.layers[name]

    def read(self, path):
        cursor = LefCursor(path)
        while cursor.more():
            keyword = cursor.take()
            if keyword == "LAYER":
                self.read_layer(cursor)
            elif keyword == "VIA":
                self.read_via(cursor)
            elif keyword == "MACRO":
                self.read_macro(cursor)
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                cursor.skip_block(cursor.take())
            elif keyword == "MANUFACTURINGGRID":
                self.grid = self.dbu(cursor.statement()[0])
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                cursor.skip_block(keyword)
            elif keyword == "BEGINEXT":
                while cursor.take() != "ENDEXT":
                    pass
            elif keyword == "END":
                if cursor.take() == "LIBRARY":
                    return
                cursor.fail("END out of place")
            else:
                cursor.statement()

    def read_layer(self, cursor):
        name = cursor.take()
        layer = self.layers.get(name) or Layer(name, None, len(self.layers))
        while True:
            if cursor.peek() == "END":
                cursor.take()
                if cursor.take() != name:
                    cursor.fail(f"LAYER {name} not closed")
                break
            words = cursor.statement()
            if words and words[0] == "TYPE":
                layer.kind = words[1]
            elif words and words[0] == "DIRECTION":
                layer.direction = words[1]
            elif words and words[0] == "WIDTH" and len(words) == 2:
                layer.width = self.dbu(words[1])
            elif words and words[0] == "AREA" and len(words) == 2:
                layer.area = int(Decimal(words[1]) * self.units * self.units)
            elif words and words[0] == "SPACING" and len(words) == 2 and layer.spacing is None:
                layer.spacing = self.dbu(words[1])
            elif words[:5] == ["SPACINGTABLE", "PARALLELRUNLENGTH", "0", "WIDTH", "0"] and len(words) > 5:
                layer.spacing = self.dbu(words[5])
        self.layers[name] = layer

    def read_via(self, cursor):
        name = cursor.take()
        if cursor.peek() != ";" and cursor.peek() in ("DEFAULT", "GENERATED"):
            cursor.take()
        shapes = []
        layer = None
        while True:
            if cursor.peek() == "END":
                cursor.take()
                if cursor.take() != name:
                    cursor.fail(f"VIA {name} not closed")
                break
            words = cursor.statement()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    values = words[3:]
                shapes.append((layer, self.rect(values, cursor)))
            elif words[0] in ("POLYGON", "VIARULE"):
                cursor.fail(f"VIA {name}: {words[0]} not supported")
        self.vias[name] = Via(name, shapes, self, f"{cursor.path} VIA {name}")

    def rect(self, values, cursor):
        if len(values) != 4:
            cursor.fail(f"RECT with {len(values)} values")
        x1, y1, x2, y2 = (self.dbu(value) for value in values)
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    def read_macro(self, cursor):
        macro = Macro(cursor.take())
        while True:
            keyword = cursor.take()
            if keyword == "END":
                if cursor.take() != macro.name:
                    cursor.fail(f"MACRO {macro.name} not closed")
                break
            if keyword == "SIZE":
                words = cursor.statement()
                macro.width, macro.height = self.dbu(words[0]), self.dbu(words[2])
            elif keyword == "ORIGIN":
                words = cursor.statement()
                macro.origin = (self.dbu(words[0]), self.dbu(words[1]))
            elif keyword == "PIN":
                self.read_pin(cursor, macro)
            elif keyword == "OBS":
                layer = None
                while True:
                    if cursor.peek() == "END":
                        cursor.take()
                        break
                    words = cursor.statement()
                    if words and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] == "RECT":
                        values = words[3:] if words[1] == "MASK" else words[1:]
                        macro.obstructions.append((layer, self.rect(values, cursor)))
                    elif words and words[0] in ("POLYGON", "VIA"):
                        cursor.fail(f"OBS of {macro.name}: {words[0]} not supported")
            else:
                cursor.statement()
        ox, oy = macro.origin
        macro.obstructions = [(layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy))
                              for layer, (x1, y1, x2, y2) in macro.obstructions]
        self.macros[macro.name] = macro

    def read_pin(self, cursor, macro):
        name = cursor.take()
        shapes = []
        while True:
            keyword = cursor.take()
            if keyword == "END":
                if cursor.take() != name:
                    cursor.fail(f"PIN {name} of {macro.name} not closed")
                break
            if keyword != "PORT":
                words = cursor.statement()
                if keyword == "USE" and words and words[0] in ("POWER", "GROUND"):
                    macro.supplies.add(name)
                continue
            layer = None
            while True:
                if cursor.peek() == "END":
                    cursor.take()
                    break
                words = cursor.statement()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    shapes.append((layer, self.rect(values, cursor)))
                elif words[0] in ("POLYGON", "VIA"):
                    cursor.fail(f"PIN {name} of {macro.name}: {words[0]} in a port not supported")
        ox, oy = macro.origin
        macro.pins[name] = [(layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy)) for layer, (x1, y1, x2, y2) in shapes]


def def_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] in SECTIONS:
                break
    raise DefError(f"{path}: no UNITS DISTANCE MICRONS statement ahead of the sections")


def read_library(lef_paths, units):
    library = Library(units)
    for path in lef_paths:
        library.read(path)
    return library


# routing

class Element:
    """One wire segment, via or patch of a net, with its shapes."""

    __slots__ = ("kind", "layer", "points", "via", "rect", "width", "path", "shapes")

    def __init__(self, kind, layer, points, path):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.path = path
        self.via = None
        self.rect = None
        self.width = None
        self.shapes = ()

    def describe(self):
        x, y = self.points[0][:2]
        if self.kind == "via":
            return f"{self.via} at ( {x} {y} )"
        if self.kind == "wire":
            x2, y2 = self.points[1][:2]
            return f"{self.layer} wire ( {x} {y} ) ( {x2} {y2} )"
        return f"{self.layer} patch {self.shapes[0][1]}"


class Path:
    """One path of a wiring statement: a layer and its points, vias and patches."""

    __slots__ = ("status", "layer", "taper", "width", "shape", "items", "elements")

    def __init__(self, status, layer):
        self.status = status
        self.layer = layer
        self.taper = False
        self.width = None
        self.shape = None
        self.items = []
        self.elements = []

    def text(self, special):
        if self.status == "RECT":
            x1, y1, x2, y2 = self.items[0][1:]
            return f"{self.layer} ( {x1} {y1} ) ( {x2} {y2} )"
        parts = [self.layer]
        if special:
            parts.append(f" {self.width}")
            if self.shape:
                parts.append(f" + SHAPE {self.shape}")
        elif self.taper:
            parts.append(" TAPER")
        last = None
        for item in self.items:
            if item[0] == "pt":
                _, x, y, ext = item
                if last is None or special:
                    xs, ys = str(x), str(y)
                else:
                    xs = "*" if x == last[0] else str(x)
                    ys = "*" if y == last[1] else str(y)
                parts.append(f" ( {xs} {ys} )" if ext is None else f" ( {xs} {ys} {ext} )")
                last = (x, y)
            elif item[0] == "via":
                parts.append(f" {item[1]}")
            else:
                parts.append(" RECT ( %d %d %d %d ) " % item[1:])
        return "".join(parts)


def element_path(element):
    """A path of its own for one element of a longer path."""
    source = element.path
    path = Path(source.status, element.layer)
    path.taper = source.taper
    path.width = source.width
    path.shape = source.shape
    x, y, ext = element.points[0]
    if source.status == "RECT":
        path.items = list(source.items)
    elif element.kind == "wire":
        x2, y2, ext2 = element.points[1]
        path.items = [("pt", x, y, ext), ("pt", x2, y2, ext2)]
    elif element.kind == "via":
        path.items = [("pt", x, y, ext), ("via", element.via)]
    else:
        path.items = [("pt", x, y, ext), ("rect",) + element.rect]
    path.elements = [element]
    element.path = path
    return path


def wiring_text(paths, special):
    parts = []
    status = None
    for path in paths:
        if path.status == "RECT":
            parts.append("\n      + RECT ")
            status = None
        elif path.status != status:
            parts.append(f"\n      + {path.status} ")
            status = path.status
        else:
            parts.append("\n      NEW ")
        parts.append(path.text(special))
    return "".join(parts)


# design

class Net:
    __slots__ = ("name", "special", "connections", "options", "chunk", "statement", "wiring", "end",
                 "paths", "edited")

    def __init__(self, name, special, offsets):
        self.name = name
        self.special = special
        self.chunk, self.statement, self.wiring, self.end = offsets
        self.connections = []
        self.options = {}
        self.paths = None
        self.edited = False

    @property
    def use(self):
        return self.options.get("USE", "SIGNAL")


class Component:
    __slots__ = ("master", "x", "y", "orient", "status")

    def __init__(self, master, status, x, y, orient):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Section:
    __slots__ = ("name", "start", "count", "body", "tail", "end", "chunks")

    def __init__(self, name):
        self.name = name
        self.chunks = []


class DefFile:
    """A DEF read once. Nets keep their text; a net whose paths are edited is
    written back from them, every other byte stays as it was read."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        with open(path) as handle:
            self.text = handle.read()
        self.units = None
        self.sections = {}
        self.vias = dict(library.vias)
        self.via_chunks = {}
        self.ndrs = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.specialnets = {}
        self.read_header()
        self.find_sections()
        self.read_vias()
        self.read_ndrs()
        self.read_components()
        self.read_pins()
        self.read_nets("SPECIALNETS", self.specialnets, True)
        self.read_nets("NETS", self.nets, False)

    def fail(self, message):
        raise DefError(f"{self.path}: {message}")

    # sections

    def read_header(self):
        match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        if not match:
            self.fail("no UNITS DISTANCE MICRONS statement")
        self.units = int(match.group(1))
        if self.units != self.library.units:
            self.fail(f"UNITS {self.units} against {self.library.units} of the LEF reading")

    def find_sections(self):
        for match in re.finditer(r"^(%s) (\d+) ;[^\n]*\n" % "|".join(SECTIONS), self.text, re.M):
            name = match.group(1)
            if name in self.sections:
                self.fail(f"second {name} section")
            section = Section(name)
            section.start = match.start()
            section.count = match.span(2)
            section.body = match.end()
            end = re.compile(r"^END %s\b[^\n]*\n?" % name, re.M).search(self.text, section.body)
            if not end:
                self.fail(f"{name} section not closed")
            section.tail = end.start()
            section.end = end.end()
            self.split(section)
            expected = int(match.group(2))
            if expected != len(section.chunks):
                self.fail(f"{name} says {expected} statements and holds {len(section.chunks)}")
            self.sections[name] = section

    def split(self, section):
        text = self.text
        position = section.body
        while True:
            start = text.find("-", position, section.tail)
            if start < 0:
                if text[position:section.tail].strip():
                    self.fail(f"{section.name}: text after the last statement: {text[position:section.tail].strip()[:60]}")
                return
            if text[position:start].strip():
                self.fail(f"{section.name}: text between statements: {text[position:start].strip()[:60]}")
            stop = text.find(";", start, section.tail)
            if stop < 0:
                self.fail(f"{section.name}: statement not closed: {text[start:start + 60]}")
            if '"' in text[start:stop]:
                self.fail(f"{section.name}: quoted string in {text[start:start + 60]}")
            line_end = text.find("\n", stop, section.tail)
            end = section.tail if line_end < 0 else line_end + 1
            if text[stop + 1:end].strip():
                self.fail(f"{section.name}: text after the end of {text[start:start + 60]}")
            section.chunks.append((position, start, stop + 1, end))
            position = end

    def tokens(self, chunk):
        return self.text[chunk[1]:chunk[2]].split()

    # vias and rules

    def read_vias(self):
        section = self.sections.get("VIAS")
        if section is None:
            return
        for chunk in section.chunks:
            words = self.tokens(chunk)
            name = words[1]
            where = f"{self.path} VIAS {name}"
            options = self.options(words[2:-1], where)
            shapes = []
            if "VIARULE" in options:
                shapes = self.rule_via(options, where)
            for key, values in options.get("*", []):
                if key == "RECT":
                    if values[1] == "+" and values[2] == "MASK":
                        values = [values[0]] + values[4:]
                    shapes.append((values[0], self.box(values[1:], where)))
                else:
                    self.fail(f"VIAS {name}: + {key} not understood")
            self.vias[name] = Via(name, shapes, self.library, where)
            self.via_chunks[name] = chunk

    def options(self, words, where):
        """Options of a statement as keyword and words, RECT and POLYGON kept in order."""
        options = {}
        index = 0
        while index < len(words):
            if words[index] != "+":
                self.fail(f"{where}: {words[index]} out of place")
            key = words[index + 1]
            stop = index + 2
            while stop < len(words) and not (words[stop] == "+" and stop + 1 < len(words) and words[stop + 1] != "MASK"):
                stop += 1
            if key in ("RECT", "POLYGON"):
                options.setdefault("*", []).append((key, words[index + 2:stop]))
            else:
                options[key] = words[index + 2:stop]
            index = stop
        return options

    def box(self, words, where):
        values = [word for word in words if word not in "()"]
        if len(values) != 4:
            self.fail(f"{where}: box {' '.join(words)} not understood")
        x1, y1, x2, y2 = (int(value) for value in values)
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    def rule_via(self, options, where):
        known = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
        for key in options:
            if key not in known and key != "*":
                self.fail(f"{where}: + {key} not supported")
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        enclosure = [int(value) for value in options["ENCLOSURE"]]
        rows, cols = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
        offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        if width % 2 or height % 2:
            self.fail(f"{where}: cut array {width} by {height} has no centre on the grid")
        left, low = origin_x - width // 2, origin_y - height // 2
        shapes = []
        for row in range(rows):
            for col in range(cols):
                x = left + col * (cut_x + space_x)
                y = low + row * (cut_y + space_y)
                shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
        for layer, enc_x, enc_y, off_x, off_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                   (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            shapes.append((layer, (left - enc_x + off_x, low - enc_y + off_y,
                                   left + width + enc_x + off_x, low + height + enc_y + off_y)))
        return shapes

    def read_ndrs(self):
        section = self.sections.get("NONDEFAULTRULES")
        if section is None:
            return
        for chunk in section.chunks:
            words = self.tokens(chunk)
            name = words[1]
            layers = {}
            index = 2
            while index < len(words) - 1:
                if words[index] != "+":
                    self.fail(f"NONDEFAULTRULES {name}: {words[index]} out of place")
                key = words[index + 1]
                stop = index + 2
                while stop < len(words) - 1 and words[stop] != "+":
                    stop += 1
                values = words[index + 2:stop]
                if key == "LAYER":
                    rule = dict(zip(values[1::2], values[2::2]))
                    if "WIDTH" not in rule:
                        self.fail(f"NONDEFAULTRULES {name}: LAYER {values[0]} without WIDTH")
                    layers[values[0]] = (int(rule["WIDTH"]), int(rule["WIREEXT"]) if "WIREEXT" in rule else None,
                                         int(rule["SPACING"]) if "SPACING" in rule else None)
                elif key not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS"):
                    self.fail(f"NONDEFAULTRULES {name}: + {key} not understood")
                index = stop
            self.ndrs[name] = layers

    # placement

    def read_components(self):
        section = self.sections.get("COMPONENTS")
        if section is None:
            return
        for chunk in section.chunks:
            words = self.tokens(chunk)
            name, master = words[1], words[2]
            status, x, y, orient = "UNPLACED", 0, 0, "N"
            index = 3
            while index < len(words) - 1:
                if words[index] != "+":
                    self.fail(f"COMPONENTS {name}: {words[index]} out of place")
                key = words[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                        self.fail(f"COMPONENTS {name}: placement not understood")
                    status, x, y, orient = key, int(words[index + 3]), int(words[index + 4]), words[index + 6]
                    index += 7
                elif key == "UNPLACED":
                    index += 2
                elif key in COMPONENT_OPTIONS:
                    index += 3
                elif key in ("HALO", "ROUTEHALO"):
                    index += 2
                    while index < len(words) - 1 and words[index] != "+":
                        index += 1
                else:
                    self.fail(f"COMPONENTS {name}: + {key} not understood")
            self.components[name] = Component(master, status, x, y, orient)

    def read_pins(self):
        section = self.sections.get("PINS")
        if section is None:
            return
        for chunk in section.chunks:
            words = self.tokens(chunk)
            name = words[1]
            net = None
            ports = []
            port = None
            index = 2
            while index < len(words) - 1:
                if words[index] != "+":
                    self.fail(f"PINS {name}: {words[index]} out of place")
                key = words[index + 1]
                stop = index + 2
                while stop < len(words) - 1 and words[stop] != "+":
                    stop += 1
                values = words[index + 2:stop]
                if key == "NET":
                    net = values[0]
                elif key == "PORT" or (key in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                if key == "LAYER":
                    if values[1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        values = [values[0]] + values[3:]
                    port["shapes"].append((values[0], self.box(values[1:], f"PINS {name}")))
                elif key in ("PLACED", "FIXED", "COVER"):
                    if len(values) != 5 or values[4] not in ORIENTS:
                        self.fail(f"PINS {name}: placement not understood")
                    port["place"] = (int(values[1]), int(values[2]), values[4])
                elif key in ("POLYGON", "VIA"):
                    self.fail(f"PINS {name}: + {key} not supported")
                index = stop
            shapes = []
            for port in ports:
                if port["place"] is None:
                    continue
                x, y, orient = port["place"]
                for layer, rect in port["shapes"]:
                    x1, y1, x2, y2 = place_rect(orient, rect, 0, 0)
                    shapes.append((layer, (x1 + x, y1 + y, x2 + x, y2 + y)))
            self.pins[name] = (net, shapes, chunk)

    def pin_shapes(self, component, pin):
        """Shapes of a connection, ( PIN name ) or ( component pin )."""
        if component == "PIN":
            if pin not in self.pins:
                self.fail(f"no PIN {pin}")
            return self.pins[pin][1]
        placed = self.components.get(component)
        if placed is None:
            self.fail(f"no component {component}")
        macro = self.library.macros.get(placed.master)
        if macro is None:
            self.fail(f"no LEF macro {placed.master} for {component}")
        if pin not in macro.pins:
            self.fail(f"macro {placed.master} has no pin {pin}")
        return self.placed(placed, macro, macro.pins[pin])

    def cell_shapes(self, component):
        """Every pin and obstruction shape of a placed component."""
        placed = self.components[component]
        macro = self.library.macros.get(placed.master)
        if macro is None:
            self.fail(f"no LEF macro {placed.master} for {component}")
        shapes = [shape for pin in macro.pins.values() for shape in pin] + macro.obstructions
        return self.placed(placed, macro, shapes)

    def placed(self, placed, macro, shapes):
        result = []
        for layer, rect in shapes:
            x1, y1, x2, y2 = place_rect(placed.orient, rect, macro.width, macro.height)
            result.append((layer, (x1 + placed.x, y1 + placed.y, x2 + placed.x, y2 + placed.y)))
        return result

    # nets

    def read_nets(self, name, nets, special):
        section = self.sections.get(name)
        if section is None:
            return
        pattern = SPECIAL_WIRING if special else NET_WIRING
        allowed = SPECIAL_OPTIONS if special else NET_OPTIONS
        for chunk in section.chunks:
            match = pattern.search(self.text, chunk[1], chunk[2])
            wiring = match.start() if match else chunk[2] - 1
            words = self.text[chunk[1]:wiring].split()
            if not match:
                words = words[:-1] if words[-1] == ";" else words
            net = Net(words[1], special, (chunk[0], chunk[1], wiring, chunk[3]))
            where = f"{name} {net.name}"
            index = 2
            while index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    self.fail(f"{where}: connection {' '.join(words[index:index + 5])} not understood")
                net.connections.append((words[index + 1], words[index + 2]))
                index += 4
            while index < len(words):
                if words[index] != "+" or index + 2 >= len(words):
                    self.fail(f"{where}: {' '.join(words[index:index + 3])} not understood")
                key = words[index + 1]
                if key not in allowed:
                    self.fail(f"{where}: + {key} not understood")
                net.options[key] = words[index + 2]
                index += 3
            if net.name in nets:
                self.fail(f"{where}: net given twice")
            nets[net.name] = net

    def net_paths(self, net):
        if net.paths is None:
            words = self.text[net.wiring:net.end].split()
            where = f"{'SPECIALNETS' if net.special else 'NETS'} {net.name}"
            if not words or words[-1] != ";":
                self.fail(f"{where}: statement not closed")
            if net.special:
                net.paths = self.special_paths(words[:-1], net, where)
            else:
                net.paths = self.regular_paths(words[:-1], net, where)
        return net.paths

    def elements(self, net):
        return [element for path in self.net_paths(net) for element in path.elements]

    def regular_paths(self, words, net, where):
        paths = []
        index = 0
        status = None
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in NET_STATUS:
                status = words[index + 1]
                index += 2
            elif word == "NEW" and status:
                index += 1
            else:
                self.fail(f"{where}: {' '.join(words[index:index + 4])} not understood")
            if index >= len(words):
                self.fail(f"{where}: wiring ends after {status}")
            path = Path(status, words[index])
            self.library.layer(path.layer, where)
            index += 1
            if index < len(words) and words[index] == "TAPER":
                path.taper = True
                index += 1
            index = self.path_items(words, index, path, where, special=False)
            self.path_elements(path, net, where)
            paths.append(path)
        return paths

    def special_paths(self, words, net, where):
        paths = []
        index = 0
        status = None
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] == "RECT":
                path = Path("RECT", words[index + 2])
                self.library.layer(path.layer, where)
                box = self.box(words[index + 3:index + 9], where)
                path.items = [("box",) + box]
                element = Element("rect", path.layer, [(box[0], box[1], None)], path)
                element.shapes = ((path.layer, box),)
                path.elements = [element]
                paths.append(path)
                index += 9
                status = None
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in SPECIAL_STATUS:
                status = words[index + 1]
                index += 2
                if status == "SHIELD":
                    status = f"SHIELD {words[index]}"
                    index += 1
            elif word == "NEW" and status:
                index += 1
            else:
                self.fail(f"{where}: {' '.join(words[index:index + 4])} not understood")
            if index + 1 >= len(words):
                self.fail(f"{where}: wiring ends after {status}")
            path = Path(status, words[index])
            self.library.layer(path.layer, where)
            if not words[index + 1].isdigit():
                self.fail(f"{where}: width {words[index + 1]} not understood")
            path.width = int(words[index + 1])
            index += 2
            if index + 1 < len(words) and words[index] == "+" and words[index + 1] == "SHAPE":
                path.shape = words[index + 2]
                index += 3
            index = self.path_items(words, index, path, where, special=True)
            self.path_elements(path, net, where)
            paths.append(path)
        return paths

    def path_items(self, words, index, path, where, special):
        last = None
        while index < len(words):
            word = words[index]
            if word in ("NEW", "+"):
                break
            if word == "(":
                stop = index + 1
                while stop < len(words) and words[stop] != ")":
                    stop += 1
                values = words[index + 1:stop]
                if stop == len(words) or len(values) not in (2, 3):
                    self.fail(f"{where}: point ( {' '.join(values)} ) not understood")
                try:
                    x = last[0] if values[0] == "*" and last else int(values[0])
                    y = last[1] if values[1] == "*" and last else int(values[1])
                    ext = int(values[2]) if len(values) == 3 else None
                except ValueError:
                    self.fail(f"{where}: point ( {' '.join(values)} ) not understood")
                path.items.append(("pt", x, y, ext))
                last = (x, y)
                index = stop + 1
            elif word == "RECT" and not special:
                values = words[index + 1:index + 7]
                if last is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                    self.fail(f"{where}: RECT {' '.join(values)} not understood")
                try:
                    path.items.append(("rect",) + tuple(int(value) for value in values[1:5]))
                except ValueError:
                    self.fail(f"{where}: RECT {' '.join(values)} not understood")
                index += 7
            elif word in self.vias:
                if last is None:
                    self.fail(f"{where}: via {word} ahead of any point")
                if index + 1 < len(words) and (words[index + 1] in ORIENTS or words[index + 1] == "DO"):
                    self.fail(f"{where}: via {word} {words[index + 1]} not supported")
                path.items.append(("via", word))
                index += 1
            else:
                self.fail(f"{where}: {word} not understood (MASK, VIRTUAL, STYLE and TAPERRULE are refused)")
        if not path.items or path.items[0][0] != "pt":
            self.fail(f"{where}: path on {path.layer} has no first point")
        return index

    def wire_width(self, path, name, net, where):
        if path.width is not None:
            return path.width, 0
        layer = self.library.layer(name, where)
        rule = net.options.get("NONDEFAULTRULE")
        if rule and not path.taper:
            if rule not in self.ndrs:
                self.fail(f"{where}: no NONDEFAULTRULE {rule}")
            if name in self.ndrs[rule]:
                width, ext, _ = self.ndrs[rule][name]
                if ext is None:
                    if width % 2:
                        self.fail(f"{where}: width {width} on {name} is odd")
                    ext = width // 2
                return width, ext
        if layer.width is None:
            self.fail(f"{where}: layer {name} has no WIDTH")
        if layer.width % 2:
            self.fail(f"{where}: width {layer.width} on {name} is odd")
        return layer.width, layer.width // 2

    def path_elements(self, path, net, where):
        layer = path.layer
        last = None
        previous_point = False
        for item in path.items:
            if item[0] == "pt":
                point = item[1:]
                if previous_point:
                    path.elements.append(self.wire(path, layer, last, point, net, where))
                last = point
                previous_point = True
            elif item[0] == "via":
                via = self.vias[item[1]]
                if layer not in (via.bottom, via.top):
                    self.fail(f"{where}: via {via.name} on layer {layer}")
                element = Element("via", layer, [last], path)
                element.via = via.name
                element.shapes = tuple((name, (x1 + last[0], y1 + last[1], x2 + last[0], y2 + last[1]))
                                       for name, (x1, y1, x2, y2) in via.shapes)
                path.elements.append(element)
                layer = via.top if layer == via.bottom else via.bottom
                previous_point = False
            else:
                element = Element("rect", layer, [last], path)
                element.rect = item[1:]
                dx1, dy1, dx2, dy2 = item[1:]
                element.shapes = ((layer, (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                           last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))),)
                path.elements.append(element)
                previous_point = False
        if not path.elements:
            self.fail(f"{where}: path on {path.layer} at ( {last[0]} {last[1]} ) has no wire, via or patch")

    def wire(self, path, layer, start, stop, net, where):
        width, default_ext = self.wire_width(path, layer, net, where)
        element = Element("wire", layer, [start, stop], path)
        element.width = width
        (x1, y1, e1), (x2, y2, e2) = start, stop
        e1 = default_ext if e1 is None else e1
        e2 = default_ext if e2 is None else e2
        half = width // 2
        if width % 2:
            self.fail(f"{where}: wire width {width} is odd")
        if y1 == y2 and x1 != x2:
            if x1 > x2:
                x1, x2, e1, e2 = x2, x1, e2, e1
            rect = (x1 - e1, y1 - half, x2 + e2, y1 + half)
        elif x1 == x2 and y1 != y2:
            if y1 > y2:
                y1, y2, e1, e2 = y2, y1, e2, e1
            rect = (x1 - half, y1 - e1, x1 + half, y2 + e2)
        else:
            self.fail(f"{where}: wire ( {x1} {y1} ) ( {x2} {y2} ) is not a straight segment of some length")
        element.shapes = ((layer, rect),)
        return element

    # writing

    def net_chunk(self, net):
        """The net's statement with its leading space, as read or from its edited paths."""
        if not net.edited:
            return self.text[net.chunk:net.end]
        close = self.text.rfind(";", net.statement, net.end)
        return (self.text[net.chunk:net.wiring].rstrip() + wiring_text(net.paths, net.special) + " ;"
                + self.text[close + 1:net.end])

    def chunks(self, name):
        section = self.sections[name]
        return [self.text[chunk[0]:chunk[3]] for chunk in section.chunks]

    def write(self, path, replace):
        """Writes the DEF with the statements of some sections replaced; replace
        maps a section name to its new statement chunks."""
        for name in replace:
            if name not in self.sections:
                self.fail(f"no {name} section to write")
        parts = []
        position = 0
        for section in sorted(self.sections.values(), key=lambda section: section.start):
            if section.name not in replace:
                continue
            chunks = replace[section.name]
            parts.append(self.text[position:section.count[0]])
            parts.append(str(len(chunks)))
            parts.append(self.text[section.count[1]:section.body])
            parts.extend(chunks)
            parts.append(self.text[self.section_tail(section):section.end])
            position = section.end
        parts.append(self.text[position:])
        with open(path, "w") as handle:
            handle.write("".join(parts))

    def section_tail(self, section):
        return section.chunks[-1][3] if section.chunks else section.body


def main():
    parser = argparse.ArgumentParser(description="Reads a DEF and writes it back, every net from its parsed paths.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    try:
        library = read_library(args.lef, def_units(args.def_file))
        design = DefFile(args.def_file, library)
        count = 0
        for nets in (design.specialnets, design.nets):
            for net in nets.values():
                design.net_paths(net)
                net.edited = True
                count += 1
        replace = {name: [design.net_chunk(net) for net in nets.values()]
                   for name, nets in (("SPECIALNETS", design.specialnets), ("NETS", design.nets)) if name in design.sections}
        design.write(args.out, replace)
    except DefError as error:
        print(f"def_routing: {error}")
        return 1
    print(f"def_routing: wrote {args.out}, {count} nets written from their paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
