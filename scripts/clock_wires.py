#!/usr/bin/env python3
"""Routing layers and rules of the clock nets of a routed DEF.

Splits the nets marked USE CLOCK into those inside the tree (every load a
tree cell) and those that reach a register, clock gate or macro clock pin,
and gives the wire length of each on each layer, with and without a
non-default rule. Fails on a DEF without routed clock nets.

    python3 scripts/clock_wires.py build/apricot_tnr/6_final.def
"""

import collections
import re
import sys


def read(path):
    rules = {}
    nets = {}
    with open(path) as handle:
        text_rules = []
        for line in handle:
            if line.startswith("NONDEFAULTRULES"):
                for rule_line in handle:
                    if rule_line.startswith("END NONDEFAULTRULES"):
                        break
                    text_rules.append(rule_line)
            if line.startswith("NETS"):
                break
        name = None
        for rule_line in text_rules:
            match = re.match(r"\s*- (\S+)", rule_line)
            if match:
                name = match.group(1)
                rules[name] = []
            match = re.search(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rule_line)
            if match and name:
                rules[name].append(match.groups())
        current = None
        head = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                current = None
                head = line
                if not line.rstrip().endswith(";") and "+ ROUTED" not in line:
                    continue
            elif head is not None:
                if not line.lstrip().startswith("+ ROUTED"):
                    head += line
                    if not line.rstrip().endswith(";"):
                        continue
            if head is not None:
                if "+ USE CLOCK" in head:
                    current = head.split()[1]
                    nets[current] = {"pins": re.findall(r"\( (\S+) (\S+) \)", head),
                                     "rule": (re.search(r"NONDEFAULTRULE (\S+)", head) or [None, None])[1],
                                     "length": collections.Counter()}
                head = None
            if current:
                for layer, x1, y1, x2, y2 in re.findall(
                        r"(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+?)(?: \d+)? \)", line):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    nets[current]["length"][layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return rules, nets


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        rules, nets = read(sys.argv[1])
    except OSError as error:
        sys.exit(f"clock wires: FAIL: {error}")
    routed = sum(1 for net in nets.values() if net["length"])
    if not nets or routed == 0:
        sys.exit(f"clock wires: FAIL: {sys.argv[1]} has no routed clock nets")
    for name, layers in rules.items():
        print(f"rule {name}: " + ", ".join(f"{layer} width {int(width) / 1000:.3f} spacing {int(spacing) / 1000:.3f} um"
                                           for layer, width, spacing in layers))
    groups = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for net in nets.values():
        loads = net["pins"][1:]
        inside = all(pin == "A" and inst.startswith(("clkbuf", "clkinv")) or inst.startswith(("ANTENNA", "antload"))
                     for inst, pin in loads)
        key = (net["rule"] or "default rule", "inside the tree" if inside else "reaching sinks")
        counts[key] += 1
        groups[key].update(net["length"])
    print(f"clock nets: {len(nets)}, {routed} routed")
    for key in sorted(groups):
        total = sum(groups[key].values())
        print(f"  {key[0]}, {key[1]}: {counts[key]} nets, {total / 1000:.0f} um: " + ", ".join(
            f"{layer} {length / 1000:.0f} ({100 * length / total:.0f}%)" for layer, length in sorted(groups[key].items())))


if __name__ == "__main__":
    main()
