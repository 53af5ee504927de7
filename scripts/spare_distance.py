#!/usr/bin/env python3
# ============================================================================
# spare_distance.py: distance from each register to spare cells
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or final DEF of one level")
parser.add_argument("--limit", type=float, default=25.0, help="um, straight line between cell origins")
parser.add_argument("--exclude", action="append", default=[],
                    help="glob of register names that need no island")
parser.add_argument("--kinds", required=True, help="comma-separated spare kinds that every island holds")
parser.add_argument("--out", help="report file")
args = parser.parse_args()
kinds = [kind for kind in args.kinds.split(",") if kind]

# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------
# Spare cells are named spare_ISLAND_KIND_N. A spare is in use once one of
# its pins is on a net other than its island's ties, and a spare flop in
# use counts as a register. A register is any other flip-flop of the kit.
# The limit holds for the spares left unused, so that every register keeps
# a spare of each kind within reach after a change.
register_master = re.compile(r"^(SDFH|DFF|SDFL|ASYNC_DFF)")
spare_name = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
component = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

units = None
sizes = {}
spares = {kind: [] for kind in kinds}
islands = {}
registers = []
excluded = 0
unparsed = 0

with open(args.def_file) as handle:
    text = handle.read()
tie_net = re.compile(r"^spare_\d+_tie_(low|high)$")
nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
if not nets:
    sys.exit(f"spare distance: no NETS in {args.def_file}")
used = set()
for entry in re.split(r"^\s*- ", nets.group(2), flags=re.M)[1:]:
    net = entry.split(None, 1)[0].replace("\\", "")
    if tie_net.match(net):
        continue
    for cell in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry.split("+ ROUTED", 1)[0]):
        cell = cell.replace("\\", "")
        if spare_name.match(cell):
            used.add(cell)

match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not match:
    sys.exit(f"spare distance: no UNITS line in {args.def_file}")
units = int(match.group(1))
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit(f"spare distance: no COMPONENTS in {args.def_file}")

# Each component may span several lines, up to its ';'
entries = [entry.strip().replace("\n", " ") for entry in section.group(2).split(";")]
entries = [entry for entry in entries if entry]
if len(entries) != int(section.group(1)):
    sys.exit(f"spare distance: {len(entries)} components read, {section.group(1)} declared")
for entry in entries:
    found = component.match(entry)
    if not found:
        if "UNPLACED" in entry:
            unparsed += 1
            continue
        sys.exit(f"spare distance: unparsed component: {entry[:120]}")
    name, master, _, x, y, _ = found.groups()
    name = name.replace("\\", "")
    point = (int(x) / units, int(y) / units)
    spare = spare_name.match(name)
    if spare:
        island, kind = int(spare.group(1)), spare.group(2)
        islands.setdefault(island, set()).add(kind)
        if kind in spares:
            spares[kind].append((name, point))
        if name not in used or kind != "flop":
            continue
    if register_master.match(master):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exclude):
            excluded += 1
            continue
        registers.append((name, point))
if unparsed:
    sys.exit(f"spare distance: {unparsed} components unplaced")

# ----------------------------------------------------------------------------
# Islands and distances
# ----------------------------------------------------------------------------
lines = []
failed = False
lines.append(f"layout    {args.def_file}")
lines.append(f"registers {len(registers)} measured, {excluded} excluded by {args.exclude}")
lines.append(f"in use    {len(used)} spare cells{': ' + ' '.join(sorted(used)) if used else ''}")
lines.append(f"islands   {len(islands)}, spare cells "
             f"{sum(1 for line in entries if spare_name.match(line.split()[1].replace(chr(92), '')))}")
if not registers:
    lines.append("no registers measured")
    failed = True
incomplete = [island for island, held in islands.items() if not set(kinds) <= held]
if incomplete or not islands:
    lines.append(f"islands without every kind: {sorted(incomplete)}")
    failed = True


def worst_distance(cells):
    worst = (-1.0, "")
    total = 0.0
    for name, (x, y) in registers:
        nearest = min(math.hypot(x - sx, y - sy) for _, (sx, sy) in cells)
        total += nearest
        if nearest > worst[0]:
            worst = (nearest, name)
    mean = total / len(registers) if registers else 0.0
    return worst, mean


lines.append(f"{'kind':<8} {'unused':>6} {'worst_um':>9} {'mean_um':>8}  register at the worst distance")
for kind in kinds:
    cells = [cell for cell in spares[kind] if cell[0] not in used]
    if not cells:
        lines.append(f"{kind:<8} {0:>6} {'-':>9} {'-':>8}  no unused spare of this kind")
        failed = True
        continue
    worst, mean = worst_distance(cells)
    if worst[0] > args.limit:
        failed = True
    lines.append(f"{kind:<8} {len(cells):>6} {worst[0]:>9.1f} {mean:>8.1f}  {worst[1]}")
lines.append(f"limit     {args.limit:.1f} um in a straight line to an unused spare of each kind")
lines.append("SPARE DISTANCE FAIL" if failed else "SPARE DISTANCE PASS")
report = "\n".join(lines) + "\n"
sys.stdout.write(report)
if args.out:
    with open(args.out, "w") as handle:
        handle.write(report)
sys.exit(1 if failed else 0)
