import argparse
import csv
import os
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("ir_folder", help="the ir/ folder of a sign-off run")
parser.add_argument("png_file")
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--bins", type=int, default=160)
parser.add_argument("--scale", type=float, default=1.0, help="load as a multiple of the run's power; the drop is linear in it")
args = parser.parse_args()

# worst drop in each bin, from every pin voltage of the rail
maps = {}
extent = [float("inf"), float("inf"), float("-inf"), float("-inf")]
points = {}
for net in ("VDD", "VSS"):
    path = os.path.join(args.ir_folder, net + ".voltage.csv")
    if not os.path.isfile(path):
        sys.exit("missing %s" % path)
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = (args.supply - volts if net == "VDD" else volts) * args.scale
            rows.append((x, y, drop))
            extent = [min(extent[0], x), min(extent[1], y), max(extent[2], x), max(extent[3], y)]
    if not rows:
        sys.exit("no voltages in %s" % path)
    points[net] = rows

size = args.bins
span = max(extent[2] - extent[0], extent[3] - extent[1])
worst = max(drop for rows in points.values() for _, _, drop in rows)
if worst <= 0:
    sys.exit("no drop found, the voltage files are not of a loaded grid")
for net, rows in points.items():
    grid = [[None] * size for _ in range(size)]
    for x, y, drop in rows:
        column = min(size - 1, int((x - extent[0]) / span * size))
        row = min(size - 1, int((extent[3] - y) / span * size))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    maps[net] = grid

# blue to red over zero to the worst drop of both rails, black where no pin lies
def colour(drop):
    if drop is None:
        return (0, 0, 0)
    level = max(0.0, min(1.0, drop / worst))
    if level < 0.5:
        return (0, int(510 * level), int(255 * (1 - 2 * level)))
    return (int(510 * (level - 0.5)), int(255 * (2 - 2 * level)), 0)

gap = 8
bar = 12
width = 2 * size + 3 * gap + bar
lines = []
for row in range(size):
    pixels = [(255, 255, 255)] * gap
    for net in ("VDD", "VSS"):
        pixels += [colour(drop) for drop in maps[net][row]] + [(255, 255, 255)] * gap
    pixels += [colour(worst * (size - 1 - row) / (size - 1))] * bar
    lines.append(b"\x00" + bytes(value for pixel in pixels for value in pixel))

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(args.png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, size, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    handle.write(chunk(b"IEND", b""))

for net in ("VDD", "VSS"):
    drops = [drop for _, _, drop in points[net]]
    print("%s worst drop %.2f mV (%.3f%% of %.2f V) over %d pins" %
          (net, 1000 * max(drops), 100 * max(drops) / args.supply, args.supply, len(drops)))
print("map %s: VDD left, VSS right, scale 0 to %.2f mV, %.1f um a pixel" % (args.png_file, 1000 * worst, span / size))
