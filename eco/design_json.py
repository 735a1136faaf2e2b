#!/usr/bin/env python3
"""Design description of a patched copy, with its paths taken from the project's root."""

import json
import sys


def main():
    source, prefix, target = sys.argv[1:4]
    design = json.load(open(source))
    design["files"] = [f"{prefix}/{path}" for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{path}" for path in bench["files"]]
    bench["data"] = [f"{prefix}/{path}" for path in bench["data"]]
    # the copy's cases, which its generator may have changed
    bench["plusargs"] = [f"{line} +cases={prefix}/tests/cases/" for line in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = f"{prefix}/{design[key]}"
    design["flow"]["sdc"] = [f"{prefix}/{path}" for path in design["flow"]["sdc"]]
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
