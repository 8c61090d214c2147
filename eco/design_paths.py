#!/usr/bin/env python3
"""Design description of a patched copy, with its files named from the project's root."""

import json
import sys


def main():
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
    # With --release-rtl the RTL stays the project's own, for a run of the new bench on release 1.0's RTL
    rtl_prefix = "" if sys.argv[3:] == ["--release-rtl"] else prefix
    with open(source) as handle:
        design = json.load(handle)

    # Point the RTL, the bench and the model at the copy
    design["files"] = [rtl_prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
