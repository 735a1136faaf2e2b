#!/usr/bin/env python3
"""List every hand-off view file of each revision with its size and SHA-256."""

import argparse
import hashlib
import pathlib
import re
import sys

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def latest_clock_pins(report):
    """The latest clock pin of each tree in a clock tree report."""
    latest = {}
    clock = None
    for line in report.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("core_clk", "ring_clk"):
            clock = fields[0]
        elif len(fields) == 2 and fields[0] == "latest" and clock:
            latest[clock] = fields[1]
    if set(latest) != {"core_clk", "ring_clk"}:
        sys.exit(f"release files: {report} gives no latest pin for every clock")
    return latest


def sram_notes(design, build_dir, readback_dir):
    """Per corner, the reasons why that corner's model rests in part on the SRAMs' typical views."""
    ports_file = readback_dir / "sram_ports.txt"
    if not ports_file.is_file():
        sys.exit(f"release files: no read-back list {ports_file}")
    ports = ports_file.read_text().split()
    notes = {}
    for corner in CORNERS:
        report = build_dir / "reports" / f"clock_tree_{corner}.rpt"
        if not report.is_file():
            sys.exit(f"release files: no clock tree report {report}")
        reasons = []
        if ports:
            reasons.append(f"estimate: the arcs of {len(ports)} ports pass through an SRAM")
        for clock, pin in sorted(latest_clock_pins(report).items()):
            # The SRAMs' clock pins are clk0 and clk1, the cells' CLK.
            if re.search(r"/clk[01]$", pin):
                reasons.append(f"estimate: the latest {clock} clock tree path ends at the SRAM pin {pin},"
                               " whose load is from the typical view")
        if not reasons:
            reasons.append("no arc passes through an SRAM")
        notes[corner] = "; ".join(reasons)
    return notes


def describe(name, design, notes):
    if name == f"{design}.gds":
        return "layout, with the cells' and SRAMs' layouts"
    if name == f"{design}.lef":
        return "abstract"
    if name == f"{design}.v":
        return "netlist"
    if name == f"{design}.pg.v":
        return "netlist with supplies"
    if name == "interface.rst":
        return "ring register map"
    for corner in CORNERS:
        if name == f"{design}_{corner}.lib":
            return f"timing model; {notes[corner]}"
        if name == f"{design}_{corner}.spef":
            return "parasitics"
        for mode in MODES:
            if name == f"{design}_{corner}_{mode}.sdc":
                return f"{mode} constraints for the model"
    for mode in MODES:
        if name == f"{design}_{mode}.sdc":
            return f"{mode} constraints of the block"
    sys.exit(f"release files: {name} is no known view")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="apricot_tnr")
    parser.add_argument("--run", required=True)
    parser.add_argument("--readback", required=True, type=pathlib.Path,
                        help="folder of the read-back, one subfolder per revision")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("revisions", nargs="+", metavar="NAME=BUILD_DIR")
    args = parser.parse_args()

    title = f"Hand-off files, run {args.run}"
    lines = [title, "=" * len(title), "",
             f"Written by ``scripts/release_files.py`` for run {args.run}. Sizes are in bytes.", ""]
    for revision in args.revisions:
        name, _, folder = revision.partition("=")
        build_dir = pathlib.Path(folder)
        view_dir = build_dir / "views"
        files = sorted(path for path in view_dir.iterdir() if path.is_file()) if view_dir.is_dir() else []
        if not files:
            sys.exit(f"release files: no views in {view_dir}")
        notes = sram_notes(args.design, build_dir, args.readback / name)
        lines += [name, "-" * len(name), "",
                  f".. list-table:: {view_dir}", "   :header-rows: 1", "",
                  "   * - file", "     - bytes", "     - SHA-256", "     - contents"]
        for path in files:
            lines += [f"   * - ``{path.name}``", f"     - {path.stat().st_size}",
                      f"     - ``{sha256(path)}``", f"     - {describe(path.name, args.design, notes)}"]
        lines.append("")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"release files: {len(args.revisions)} revisions listed in {args.out}")


if __name__ == "__main__":
    main()
