#!/usr/bin/env python3
"""Constraint warnings in the layout logs."""

import pathlib
import re
import sys

# Warnings of the timer that mean a constraint named nothing or was dropped
PATTERNS = [
    re.compile(r"warning.*\b(not found|does nothing|matches nothing)", re.IGNORECASE),
    re.compile(r"\bno (cells|pins|ports|nets|clocks) match\b"),
]


def main():
    logs = [pathlib.Path(name) for name in sys.argv[1:]]
    missing = [str(log) for log in logs if not log.is_file()]
    if not logs or missing:
        print(f"missing logs: {' '.join(missing) or 'none named'}")
        return 1
    found = 0
    for log in logs:
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            if any(pattern.search(line) for pattern in PATTERNS):
                print(f"{log.name}:{number}: {line.strip()}")
                found += 1
    print(f"checked {len(logs)} logs: {found} constraint warnings")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
