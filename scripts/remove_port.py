#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header_end = text.index(";")
    header, body = text[:header_end], text[header_end:]
    for port in args.ports:
        # port list of the module header
        header, count = re.subn(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\)\s*$)" % (port, port), "", header)
        if count != 1:
            sys.exit(f"port {port} not found in the module header")

        # declaration
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")

    with open(args.output, "w") as handle:
        handle.write(header + body)


if __name__ == "__main__":
    main()
