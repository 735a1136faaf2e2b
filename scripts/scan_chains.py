#!/usr/bin/env python3
"""Chain lengths from the scan stitch log, checked against a netlist's scan flops."""

import argparse
import re
import sys

CHAINS = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the scan stitch stage")
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    lengths = {}
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{args.log}: found chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")

    # Every scan flop of the netlist must sit in one chain. A flop that the
    # stitch left out would otherwise pass unseen.
    with open(args.netlist) as handle:
        flops = len(re.findall(r"^\s*sky130_fd_sc_hd__sdf\w+\s", handle.read(), flags=re.M))
    if flops != sum(lengths.values()):
        sys.exit(f"{args.netlist} has {flops} scan flops, the chains hold {sum(lengths.values())}")

    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)))


if __name__ == "__main__":
    main()
