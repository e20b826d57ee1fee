#!/usr/bin/env python3
"""Change of each arc kind between two timing models of the block, first table entry."""
import re
import sys


def arcs(path):
    text = open(path).read()
    values = {}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for arc in re.finditer(r'related_pin : "(\w+)";\s*timing_type : (\w+);(.*?)\n      \}', pin.group(2), re.S):
            tables = re.findall(r'(\w+)\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([^"]+)"\)', arc.group(3))
            for kind, numbers in tables:
                values[(pin.group(1), arc.group(1), arc.group(2), kind)] = float(numbers.split(',')[0])
    return values


before, after = arcs(sys.argv[1]), arcs(sys.argv[2])
if not before or set(before) != set(after):
    sys.exit(f"FAIL compare_models: {len(before)} and {len(after)} arcs, not the same set")

changes = {}
for key, value in before.items():
    changes.setdefault(key[2:], []).append(after[key] - value)
for (timing_type, kind), deltas in sorted(changes.items()):
    print(f"{timing_type:13s} {kind:17s} {len(deltas):4d} arcs  change {min(deltas) * 1000:+7.1f} to {max(deltas) * 1000:+7.1f} ps")
