#!/usr/bin/env python3
"""Spares used and left by each revision, by cell and region."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from spare_pool import read_def  # noqa: E402

TIE_NET = re.compile(r"^spare_tie_\d+_(lo|hi)$")
FLOP_OWN_PINS = {"CLK", "SCD", "SCE", "Q", "Q_N"}


def core_box(path):
    text = open(path).read()
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    if not rows:
        raise SystemExit(f"spare_report: {path} has no rows")
    x0 = min(int(x) for x, y, count, step in rows)
    x1 = max(int(x) + int(count) * int(step) for x, y, count, step in rows)
    y0 = min(int(y) for x, y, count, step in rows)
    y1 = max(int(y) for x, y, count, step in rows)
    return x0, y0, x1, y1


def spare_state(design):
    """Every spare and every freed cell, with whether it is free."""
    units, components, nets, pin_net = design
    pins_of = defaultdict(list)
    for (instance, pin), net in pin_net.items():
        pins_of[instance].append((pin, net))
    state = {}
    for name, (master, x, y) in components.items():
        pins = pins_of.get(name, [])
        if not name.startswith("spare_") or "__conb_" in master:
            continue
        flop = "__sdf" in master
        used = False
        for pin, net in pins:
            if flop and pin in FLOP_OWN_PINS:
                continue
            if TIE_NET.match(net) is None:
                used = True
        state[name] = (master, x, y, not used)
    return state


def freed_cells(base, revision):
    """Cells of the base that the revision disconnected and tied."""
    _, base_components, _, _ = base
    _, components, _, pin_net = revision
    pins_of = defaultdict(list)
    for (instance, pin), net in pin_net.items():
        pins_of[instance].append((pin, net))
    freed = {}
    for name, (master, x, y) in components.items():
        if name.startswith("spare_") or name not in base_components or "__sdf" in master:
            continue
        pins = pins_of.get(name, [])
        if pins and all(TIE_NET.match(net) for pin, net in pins):
            freed[name] = (master, x, y, True)
    return freed


def lef_sizes(paths):
    """Width times height of each macro, in um2."""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if paths and not sizes:
        raise SystemExit(f"spare_report: no SIZE read from {' '.join(paths)}")
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--revision", action="append", default=[], help="NAME=DEF")
    parser.add_argument("--regions", type=int, nargs=2, default=(4, 4))
    parser.add_argument("--reserve-after", help="NAME: every region must keep free as many spares of each cell as NAME used there")
    parser.add_argument("--kind", choices=("cell", "family"), default="family",
                        help="count spares by cell, or by family (nand2_1 and nand2_4 alike)")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs: the pool's cells are then listed with their area")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def kind(master):
        name = master.replace("sky130_fd_sc_hd__", "")
        if arguments.kind == "family":
            name = re.sub(r"^clk(buf|inv)", r"\1", re.sub(r"_\d+$", "", name))
        return name

    base = read_def(arguments.base)
    x0, y0, x1, y1 = core_box(arguments.base)
    columns, rows = arguments.regions

    def region(x, y):
        column = min(columns - 1, max(0, int((x - x0) * columns / (x1 - x0))))
        row = min(rows - 1, max(0, int((y - y0) * rows / (y1 - y0))))
        return f"r{row}{column}"

    base_state = spare_state(base)
    if not base_state:
        raise SystemExit("spare_report: the base has no spares")
    not_free = [name for name, entry in base_state.items() if not entry[3]]
    if not_free:
        raise SystemExit(f"spare_report: {len(not_free)} spares of the base are connected, first {not_free[0]}")

    lines = [f"# spares of {arguments.base}: {len(base_state)}"]
    if arguments.lef:
        sizes = lef_sizes(arguments.lef)
        count = Counter(master for master, x, y, free in base_state.values())
        missing = sorted(master for master in count if master not in sizes)
        if missing:
            raise SystemExit(f"spare_report: no size in the LEFs for {missing[0]}")
        lines.append(f"\n== pool by cell (tie cells not counted)")
        lines.append(f"{'cell':24} {'count':>6} {'um2':>10}")
        for master in sorted(count, key=lambda name: name.replace("sky130_fd_sc_hd__", "")):
            lines.append(f"{master.replace('sky130_fd_sc_hd__', ''):24} {count[master]:6} {count[master] * sizes[master]:10.1f}")
        total = sum(count[master] * sizes[master] for master in count)
        lines.append(f"{'all':24} {sum(count.values()):6} {total:10.1f}")
    status = 0
    for entry in arguments.revision:
        label, path = entry.split("=", 1)
        design = read_def(path)
        state = spare_state(design)
        missing = set(base_state) - set(state)
        if missing:
            raise SystemExit(f"spare_report: {label} lacks {len(missing)} spares of the base, first {sorted(missing)[0]}")
        freed = freed_cells(base, design)
        used = Counter()
        left = Counter()
        for name, (master, x, y, free) in state.items():
            key = (region(x, y), kind(master))
            if free:
                left[key] += 1
            else:
                used[key] += 1
        for name, (master, x, y, free) in freed.items():
            left[(region(x, y), kind(master))] += 1
        lines.append(f"\n== {label}: {sum(used.values())} spares used, {sum(left.values())} free "
                     f"({len(freed)} of them freed cells of the base)")
        by_kind_used = Counter()
        by_kind_left = Counter()
        for (place, name), number in used.items():
            by_kind_used[name] += number
        for (place, name), number in left.items():
            by_kind_left[name] += number
        lines.append(f"{'all':8} {'cell':18} {'used':>5} {'free':>5}")
        for name in sorted(set(by_kind_used) | set(by_kind_left)):
            lines.append(f"{'all':8} {name:18} {by_kind_used[name]:5} {by_kind_left[name]:5}")
        lines.append(f"{'region':8} {'cell':18} {'used':>5} {'free':>5}")
        for key in sorted(set(used) | set(left)):
            lines.append(f"{key[0]:8} {key[1]:18} {used[key]:5} {left[key]:5}")
        if label == arguments.reserve_after:
            short = [(key, used[key], left[key]) for key in sorted(used) if left[key] < used[key]]
            if short:
                status = 1
                lines.append(f"reserve after {label}: FAIL, {len(short)} region and cell pairs keep fewer free than used")
                for key, count, free in short:
                    lines.append(f"  {key[0]} {key[1]}: used {count}, free {free}")
            else:
                lines.append(f"reserve after {label}: pass, every region keeps free at least what it used of each cell")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("==") or line.startswith("reserve"):
            print(line)
    sys.exit(status)


if __name__ == "__main__":
    main()
