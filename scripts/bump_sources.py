#!/usr/bin/env python3
# ============================================================================
# bump_sources.py: the power.sources block of the top's sign-off configuration
# ============================================================================
# Reads the bump list that the top's grid step writes (bumps.tsv: net, layer,
# x and y in um, one bump a line) and prints the TOML lines of power.sources,
# one point a bump, for signoff/vce_top.toml. It fails on a list that is
# empty, has an unknown net or a line that does not parse.

import sys

if len(sys.argv) != 2:
    sys.exit("usage: bump_sources.py bumps.tsv")

points = {"VDD": [], "VSS": []}
with open(sys.argv[1]) as handle:
    header = handle.readline().split()
    if header != ["net", "layer", "x_um", "y_um"]:
        sys.exit(f"bump_sources: unexpected header {header}")
    for number, line in enumerate(handle, start=2):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in points:
            sys.exit(f"bump_sources: line {number} does not parse: {line.rstrip()}")
        points[fields[0]].append((fields[1], float(fields[2]), float(fields[3])))

for net, rows in points.items():
    if not rows:
        sys.exit(f"bump_sources: no bump of {net}")
    print(f"sources.{net} = [")
    for start in range(0, len(rows), 3):
        chunk = rows[start:start + 3]
        print("  " + " ".join(f'["{layer}", {x:7.3f}, {y:7.3f}],' for layer, x, y in chunk))
    print("]")
