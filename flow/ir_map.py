# ============================================================================
# ir_map.py
# PNG map of a supply net's static drop
# ============================================================================

import csv
import struct
import sys
import zlib

import numpy

# Usage: ir_map.py VOLTAGE_CSV DEF SUPPLY_VOLTS OUTPUT_PNG
# VOLTAGE_CSV is sign-off's ir/NET.voltage.csv and DEF the layout it read,
# for the die's size. A ground net's drop is its rise above 0 V, a power
# net's its fall below SUPPLY_VOLTS.

if len(sys.argv) != 5:
    sys.exit("usage: ir_map.py VOLTAGE_CSV DEF SUPPLY_VOLTS OUTPUT_PNG")
path, def_path, supply, output = sys.argv[1:]
supply = float(supply)

units = None
die = None
with open(def_path) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(word) for word in line.replace("(", " ").replace(")", " ").replace(";", " ").split()[1:]]
            die = numbers
            break
if units is None or die is None or len(die) != 4:
    sys.exit(f"ir_map: no UNITS or DIEAREA in {def_path}")
die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units

# ----------------------------------------------------------------------------
# Drops
# ----------------------------------------------------------------------------

points = []
with open(path) as file:
    for row in csv.DictReader(file):
        volts = float(row["Voltage"])
        drop = volts if volts < supply / 2 else supply - volts
        points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
if not points:
    sys.exit(f"ir_map: no voltages in {path}")

# Each square of four cell rows takes the worst drop of the pins in it, and
# squares without a pin (macros, the partitions' insides) stay white.
square = 2.16
pixels = 4
columns = int(die_width / square) + 1
rows = int(die_height / square) + 1
worst_map = numpy.full((rows, columns), -1.0)
for x, y, drop, _ in points:
    column = min(columns - 1, max(0, int(x / square)))
    row = min(rows - 1, max(0, rows - 1 - int(y / square)))
    worst_map[row, column] = max(worst_map[row, column], drop)
worst_map = numpy.repeat(numpy.repeat(worst_map, pixels, axis=0), pixels, axis=1)
height, width = worst_map.shape
scale = pixels / square
worst_x, worst_y, worst_drop, worst_instance = max(points, key=lambda point: point[2])

# ----------------------------------------------------------------------------
# Colors
# ----------------------------------------------------------------------------
# Blue for no drop through yellow to red at the worst drop

stops = numpy.array([[40, 60, 200], [60, 200, 220], [250, 230, 60], [220, 30, 30]], dtype=float)
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
filled = worst_map >= 0
share = numpy.clip(worst_map[filled] / worst_drop, 0.0, 1.0) * (len(stops) - 1)
lower = numpy.minimum(share.astype(int), len(stops) - 2)
fraction = (share - lower)[:, None]
image[filled] = (stops[lower] * (1 - fraction) + stops[lower + 1] * fraction).astype(numpy.uint8)

# Worst point: a black cross
column = int(worst_x * scale)
row = height - 1 - int(worst_y * scale)
for offset in range(-12, 13):
    for thick in (-1, 0, 1):
        for r, c in ((row + offset, column + thick), (row + thick, column + offset)):
            if 0 <= r < height and 0 <= c < width:
                image[r, c] = (0, 0, 0)

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

rows = b"".join(b"\x00" + image[r].tobytes() for r in range(height))
with open(output, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
    out.write(chunk(b"IEND", b""))

print(f"ir_map: worst drop {worst_drop * 1000:.2f} mV ({100 * worst_drop / supply:.2f}%) at "
      f"({worst_x:.1f}, {worst_y:.1f}) um, {worst_instance}")
