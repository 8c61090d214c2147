#!/usr/bin/env python3
"""GDS files compared record by record, apart from the write times."""

import argparse
import struct
import sys

# Records whose data begins with the modification and access times
TIME_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
TIME_BYTES = 24
END_OF_LIBRARY = 0x04


def read_records(path):
    data = open(path, "rb").read()
    records = []
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: stream cut off at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} runs past the end")
        body = data[position + 4:position + length]
        if kind in TIME_RECORDS:
            if len(body) < TIME_BYTES:
                raise ValueError(f"{path}: {TIME_RECORDS[kind]} at byte {position} holds no write time")
            body = bytes(TIME_BYTES) + body[TIME_BYTES:]
        records.append((kind, data[position + 3], body))
        position += length
        if kind == END_OF_LIBRARY:
            break
    if not records or records[-1][0] != END_OF_LIBRARY:
        raise ValueError(f"{path}: no end of library record")
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    options = parser.parse_args()

    # Read both streams with their write times cleared
    try:
        print(f"reading {options.reference}", flush=True)
        reference = read_records(options.reference)
        print(f"reading {options.candidate}", flush=True)
        candidate = read_records(options.candidate)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    times = sum(1 for record in reference if record[0] in TIME_RECORDS)
    print(f"{len(reference)} and {len(candidate)} records, {times} write times cleared in each", flush=True)

    # Find the first record that differs
    for index, (left, right) in enumerate(zip(reference, candidate)):
        if left != right:
            print(f"FAIL  record {index} differs (record types 0x{left[0]:02x} and 0x{right[0]:02x})")
            sys.exit(1)
    if len(reference) != len(candidate):
        print(f"FAIL  {len(reference)} records against {len(candidate)}")
        sys.exit(1)
    print("PASS  equal apart from the write times")


if __name__ == "__main__":
    main()
