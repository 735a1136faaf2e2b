#!/usr/bin/env python3
"""Nets that a revision changes, and how many of them carry met4 or via3
shapes in the base's DEF.

changed_nets.py --base BASE.def --revision NAME=DEF [--revision ...] --out REPORT

A net is changed where its connections (instance and pin pairs) in the
revision differ from the base's, or where the revision lost it. Nets only in
the revision are new and carry no shapes of the base. A metal-only change
that keeps met4 and via3 must keep every shape of the changed nets on those
layers and route their new branches below them.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from spare_pool import read_def  # noqa: E402

UPPER_LAYERS = {"met4"}


def upper_nets(path):
    """Names of the nets whose routing in the DEF holds met4 or a via3."""
    text = open(path).read()
    vias_start = text.find("\nVIAS ")
    via3 = set()
    if vias_start >= 0:
        section = text[vias_start:text.index("END VIAS", vias_start)]
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
            if re.search(r"\bvia3\b", match.group(2)):
                via3.add(match.group(1))
    start = text.find("\nNETS ")
    if start < 0:
        raise SystemExit(f"changed_nets: {path} has no NETS section")
    section = text[start:text.index("END NETS", start)]
    found = set()
    statements = 0
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        statements += 1
        name, body = match.groups()
        words = body.split()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1] in UPPER_LAYERS:
                found.add(name)
                break
            if word in via3 or word.startswith("M3M4_"):
                found.add(name)
                break
    if statements == 0:
        raise SystemExit(f"changed_nets: no net statement read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", action="append", required=True, help="NAME=DEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    _, _, base_nets, _ = read_def(arguments.base)
    if not base_nets:
        raise SystemExit(f"changed_nets: no nets read from {arguments.base}")
    upper = upper_nets(arguments.base)
    lines = [f"# nets of {arguments.base}: {len(base_nets)}, of which {len(upper)} carry met4 or via3"]
    for entry in arguments.revision:
        label, path = entry.split("=", 1)
        _, _, nets, _ = read_def(path)
        if not nets:
            raise SystemExit(f"changed_nets: no nets read from {path}")
        changed = sorted(name for name, terms in base_nets.items()
                         if name not in nets or sorted(nets[name]) != sorted(terms))
        new = sorted(name for name in nets if name not in base_nets)
        carrying = [name for name in changed if name in upper]
        lines.append(f"\n== {label}: {len(changed)} nets of the base changed, {len(carrying)} of them "
                     f"carry met4 or via3 in the base; {len(new)} new nets")
        for name in carrying:
            lines.append(f"  {name}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("#") or line.startswith("\n=="):
            print(line.strip())


if __name__ == "__main__":
    main()
