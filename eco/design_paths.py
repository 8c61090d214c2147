#!/usr/bin/env python3
"""Design description of a patched copy, with its files named from the project's root."""

import json
import sys


def main():
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
    with open(source) as handle:
        design = json.load(handle)

    # Point the RTL, the bench and the model at the copy
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
