#!/usr/bin/env python3
# ============================================================================
# ir_map.py: static IR drop map of one supply net
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv of the sign-off IR check")
parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
parser.add_argument("--supply", type=float, required=True, help="supply of the analysed corner, V")
parser.add_argument("--scale", type=float, default=1.25, help="power multiple drawn")
parser.add_argument("--limit", type=float, required=True, help="limit at that power, percent of the supply")
parser.add_argument("--pixel", type=float, default=0.5, help="um a pixel")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Drop at each pin
# ----------------------------------------------------------------------------
# Static drop is linear in current, so a drop at 1.25 times the power is the
# analysed drop times 1.25.
points = []
with open(args.voltages, newline="") as handle:
    for row in csv.DictReader(handle):
        volts = float(row["Voltage"])
        drop = args.supply - volts if args.net == "VDD" else volts
        points.append((float(row["X location"]), float(row["Y location"]), drop * args.scale))

if not points:
    sys.exit(f"ir_map: no pin voltages in {args.voltages}")

# ----------------------------------------------------------------------------
# Worst drop a pixel
# ----------------------------------------------------------------------------
left   = min(x for x, _, _ in points)
bottom = min(y for _, y, _ in points)
width  = int((max(x for x, _, _ in points) - left) / args.pixel) + 1
height = int((max(y for _, y, _ in points) - bottom) / args.pixel) + 1

grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column = int((x - left) / args.pixel)
    line   = height - 1 - int((y - bottom) / args.pixel)
    if grid[line][column] is None or drop > grid[line][column]:
        grid[line][column] = drop

worst = max(drop for _, _, drop in points)
limit_volts = args.limit / 100.0 * args.supply

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
# Blue at no drop, through green and yellow, to red at the limit; white above
# the limit; black where no pin lies.
def colour(drop):
    if drop is None:
        return (0, 0, 0)
    if drop > limit_volts:
        return (255, 255, 255)
    share = drop / limit_volts
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)

rows = b"".join(b"\x00" + bytes(value for cell in line for value in colour(cell)) for line in grid)

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

with open(args.out, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    image.write(chunk(b"IEND", b""))

print(f"{args.net}  worst drop at {args.scale:.2f}x  {worst * 1000:7.3f} mV  "
      f"{worst / args.supply * 100:6.3f}%  limit {args.limit:6.3f}%  "
      f"{'within' if worst <= limit_volts else 'OVER'}  map {args.out} ({width} x {height} px)")
