#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(command, inputs):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for path in inputs:
        hasher.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--log")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no command")

    missing = [path for path in options.inputs if not os.path.isfile(path)]
    if missing:
        print(f"{options.name}: missing inputs: {' '.join(missing)}", file=sys.stderr)
        return 1

    # Compare the inputs with the stamp of the last good run
    stamp = os.path.join(options.stamps, options.name + ".sha256")
    current = digest(" ".join(command), sorted(options.inputs))
    previous = open(stamp).read().strip() if os.path.isfile(stamp) else ""
    outputs_present = all(os.path.isfile(path) for path in options.outputs)
    if current == previous and outputs_present:
        print(f"{options.name}: inputs unchanged, skipped")
        return 0

    # Run the stage, and stamp it only if it succeeds
    os.makedirs(options.stamps, exist_ok=True)
    if os.path.isfile(stamp):
        os.remove(stamp)
    print(f"{options.name}: running {' '.join(command)}", flush=True)
    if options.log:
        os.makedirs(os.path.dirname(options.log) or ".", exist_ok=True)
        with open(options.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
            result = process.wait()
    else:
        result = subprocess.call(command)
    if result != 0:
        print(f"{options.name}: failed with exit code {result}" + (f", see {options.log}" if options.log else ""),
              file=sys.stderr)
        return result
    missing = [path for path in options.outputs if not os.path.isfile(path)]
    if missing:
        print(f"{options.name}: outputs not written: {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(stamp, "w") as stream:
        stream.write(current + "\n")
    print(f"{options.name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
