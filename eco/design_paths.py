#!/usr/bin/env python3
"""Design description of a patched copy, with its files named from the project's root."""

import json
import sys


def main():
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
    # With --release-rtl the RTL stays the project's own, for a run of the new bench on release 1.0's RTL, and with
    # --rtl-from DIR it is another copy's, for a run on an earlier revision
    rtl_prefix = prefix
    if sys.argv[3:] == ["--release-rtl"]:
        rtl_prefix = ""
    elif sys.argv[3:4] == ["--rtl-from"] and len(sys.argv) == 5:
        rtl_prefix = sys.argv[4].rstrip("/") + "/"
    elif sys.argv[3:]:
        sys.exit(f"design_paths: unknown options {' '.join(sys.argv[3:])}")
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
