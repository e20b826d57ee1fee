#!/usr/bin/env python3
"""Compare two GDS files record by record, apart from the dates in BGNLIB and BGNSTR."""
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise SystemExit(f"FAIL gds_same: record of length {length} at byte {position} of {path}")
        kind = data[position + 2]
        body = data[position + 4:position + length]
        yield kind, b"" if kind in DATED else body
        position += length


count = 0
for count, (first, second) in enumerate(zip(records(sys.argv[1]), records(sys.argv[2])), 1):
    if first != second:
        sys.exit(f"FAIL gds_same: record {count} differs")
ends = [sum(1 for _ in records(path)) for path in sys.argv[1:3]]
if ends[0] != ends[1]:
    sys.exit(f"FAIL gds_same: {ends[0]} and {ends[1]} records")
print(f"PASS gds_same: {count} records equal apart from dates")
