#!/usr/bin/env python3
"""Compare the pins of a LEF abstract with the pin file and, if given, a reference abstract.

check_lef_pins.py LEF PLACES [--ref REF_LEF] [--log LOG]

PLACES is flow/pin_places.txt: every signal pin's layer and box in um. The
abstract must carry exactly those signal pins, each as one rectangle on that
layer, in the file's order. With --ref, the abstract must also equal the
reference in macro name, size and class, in the order, direction and use of
every pin, signal and supply, and in every supply pin's shapes. Antenna
figures follow the cells behind a pin and are counted, not compared.

Exits 1 on any difference and on any line of the abstract's header or pins
that it does not understand; the OBS section is skipped to its end.
"""

import argparse
import re
import sys

ANTENNA = re.compile(r"ANTENNA\w+\s")


class LefError(Exception):
    pass


def read_lef(path):
    """The macro of a LEF abstract: name, class, size and pins in their order."""
    macro = None
    pins = []
    pin = None
    in_port = False
    layer = None
    in_obs = False
    with open(path) as handle:
        lines = list(enumerate(handle, 1))
    for number, raw in lines:
        line = raw.strip()
        where = f"{path} line {number}"
        if not line or line.startswith("#"):
            continue
        if in_obs:
            if line == "END":
                in_obs = False
            continue
        if macro is None:
            match = re.match(r"MACRO (\S+)$", line)
            if match:
                macro = {"name": match[1], "class": None, "size": None, "foreign": None, "end": False}
                continue
            if re.match(r"(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE MICRONS|END UNITS)\b", line):
                continue
            raise LefError(f"{where}: unparsed line before the macro: {line}")
        if pin is None:
            if line == "OBS":
                in_obs = True
                continue
            match = re.match(r"PIN (\S+)$", line)
            if match:
                pin = {"name": match[1], "direction": None, "use": None, "shapes": [], "antenna": 0}
                continue
            match = re.match(r"CLASS (.+) ;$", line)
            if match:
                macro["class"] = match[1]
                continue
            match = re.match(r"SIZE ([\d.]+) BY ([\d.]+) ;$", line)
            if match:
                macro["size"] = (float(match[1]), float(match[2]))
                continue
            match = re.match(r"FOREIGN (.+) ;$", line)
            if match:
                macro["foreign"] = match[1]
                continue
            if re.match(r"(ORIGIN|SYMMETRY|SITE)\b", line):
                continue
            if line == f"END {macro['name']}":
                macro["end"] = True
                continue
            if line == "END LIBRARY":
                continue
            raise LefError(f"{where}: unparsed line in the macro: {line}")
        # inside a pin
        if in_port:
            match = re.match(r"LAYER (\S+) ;$", line)
            if match:
                layer = match[1]
                continue
            match = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$", line)
            if match:
                if layer is None:
                    raise LefError(f"{where}: rectangle without a layer in pin {pin['name']}")
                pin["shapes"].append((layer, tuple(round(float(value), 4) for value in match.groups())))
                continue
            if line == "END":
                in_port = False
                layer = None
                continue
            raise LefError(f"{where}: unparsed line in a port of pin {pin['name']}: {line}")
        match = re.match(r"DIRECTION (\S+) ;$", line)
        if match:
            pin["direction"] = match[1]
            continue
        match = re.match(r"USE (\S+) ;$", line)
        if match:
            pin["use"] = match[1]
            continue
        if line == "PORT":
            in_port = True
            continue
        if ANTENNA.match(line):
            pin["antenna"] += 1
            continue
        if re.match(r"SHAPE \S+ ;$", line):
            continue
        if line == f"END {pin['name']}":
            pins.append(pin)
            pin = None
            continue
        raise LefError(f"{where}: unparsed line in pin {pin['name']}: {line}")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if pin is not None or in_port or in_obs:
        raise LefError(f"{path}: ends inside a pin, port or OBS section")
    if not macro["end"]:
        raise LefError(f"{path}: macro {macro['name']} has no END")
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    macro["pins"] = pins
    return macro


def read_places(path):
    """Signal pins of the pin file, in its order: name -> (layer, box)."""
    places = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise LefError(f"{path} line {number}: unparsed line: {line.strip()}")
            places.append((fields[0], fields[1], tuple(round(float(value), 4) for value in fields[2:])))
    if not places:
        raise LefError(f"{path}: no pins")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("places")
    parser.add_argument("--ref", help="reference LEF abstract")
    parser.add_argument("--log", help="also write the report here")
    args = parser.parse_args()

    lines = []
    errors = []

    def fail(text):
        errors.append(text)

    try:
        macro = read_lef(args.lef)
        places = read_places(args.places)
        reference = read_lef(args.ref) if args.ref else None
    except (LefError, OSError) as error:
        print(f"FAIL  lef pins: {error}")
        return 1

    signal = [pin for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply = [pin for pin in macro["pins"] if pin["use"] in ("POWER", "GROUND")]
    for pin in macro["pins"]:
        if pin["direction"] is None or pin["use"] is None:
            fail(f"pin {pin['name']} has no DIRECTION or USE")
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no shape")

    # against the pin file
    lef_order = [pin["name"] for pin in signal]
    file_order = [name for name, _, _ in places]
    if sorted(lef_order) != sorted(file_order):
        missing = sorted(set(file_order) - set(lef_order))
        extra = sorted(set(lef_order) - set(file_order))
        fail(f"signal pins differ from the pin file: missing {missing[:10]} ({len(missing)}), extra {extra[:10]} ({len(extra)})")
    elif lef_order != file_order:
        first = next(index for index, pair in enumerate(zip(lef_order, file_order)) if pair[0] != pair[1])
        fail(f"signal pin order differs from the pin file at entry {first + 1}: {lef_order[first]} against {file_order[first]}")
    by_name = {pin["name"]: pin for pin in signal}
    moved = 0
    for name, layer, box in places:
        pin = by_name.get(name)
        if pin is None:
            continue
        if pin["shapes"] != [(layer, box)]:
            moved += 1
            if moved <= 10:
                fail(f"pin {name}: {pin['shapes']} against the pin file's {layer} {box}")
    if moved > 10:
        fail(f"{moved - 10} more pins differ from the pin file")
    lines.append(f"{len(places)} signal pins of the pin file compared with the abstract's {len(signal)}: "
                 f"{len(places) - moved if len(lef_order) == len(file_order) else 'not all'} equal in layer and box")

    # against the reference abstract
    if reference is not None:
        for key in ("name", "class", "size", "foreign"):
            if macro[key] != reference[key]:
                fail(f"macro {key} {macro[key]} against the reference's {reference[key]}")
        names = [pin["name"] for pin in macro["pins"]]
        reference_names = [pin["name"] for pin in reference["pins"]]
        if names != reference_names:
            fail(f"pin names or order differ from the reference ({len(names)} pins against {len(reference_names)})")
        reference_by_name = {pin["name"]: pin for pin in reference["pins"]}
        differing = 0
        antenna_changed = 0
        for pin in macro["pins"]:
            other = reference_by_name.get(pin["name"])
            if other is None:
                continue
            for key in ("direction", "use", "shapes"):
                if pin[key] != other[key]:
                    differing += 1
                    if differing <= 10:
                        fail(f"pin {pin['name']}: {key} differs from the reference")
            if pin["antenna"] != other["antenna"]:
                antenna_changed += 1
        if differing > 10:
            fail(f"{differing - 10} more pin differences from the reference")
        supply_shapes = sum(len(pin["shapes"]) for pin in supply)
        lines.append(f"against {args.ref}: macro {macro['name']} size {macro['size'][0]} by {macro['size'][1]}, "
                     f"{len(names)} pins ({len(signal)} signal, {len(supply)} supply with {supply_shapes} shapes) "
                     f"compared in order, direction, use and shapes; antenna lines counted only "
                     f"({antenna_changed} pins with another count)")

    report = [f"{'FAIL' if errors else 'PASS'}  lef pins of {args.lef}"] + [f"  {line}" for line in lines] + \
             [f"  error: {line}" for line in errors]
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.log:
        with open(args.log, "w") as handle:
            handle.write(text)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
