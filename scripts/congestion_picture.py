# Picture of a routing congestion map (CSV of tiles and their usage in %)
#
#   python3 scripts/congestion_picture.py congestion.csv congestion.png

import csv
import struct
import sys
import zlib

tiles = []
with open(sys.argv[1]) as source:
    for row in csv.DictReader(source):
        tiles.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]),
                      float(row["value (%)"])))
if not tiles:
    sys.exit(f"{sys.argv[1]}: no tiles")
step = tiles[0][2] - tiles[0][0]
xs = {x: index for index, x in enumerate(sorted({tile[0] for tile in tiles}))}
ys = {y: index for index, y in enumerate(sorted({tile[1] for tile in tiles}))}
columns = len(xs)
rows = len(ys)
usage = [[0.0] * columns for _ in range(rows)]
for x0, y0, x1, y1, value in tiles:
    usage[ys[y0]][xs[x0]] = value


# white at 0%, yellow at 50%, red at 90%, dark red above 100%
def colour(value):
    if value >= 100:
        return (120, 0, 0)
    if value >= 90:
        return (220, 0, 0)
    if value >= 50:
        part = (value - 50) / 40
        return (255, int(230 * (1 - part)), 0)
    part = value / 50
    return (255, 255, int(255 * (1 - part)) if part < 1 else 0)


scale = 3
lines = []
for row in reversed(usage):
    pixels = b"".join(bytes(colour(value)) * scale for value in row)
    lines.extend([b"\x00" + pixels] * scale)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(lines)))
                  + chunk(b"IEND", b""))
values = sorted(tile[4] for tile in tiles)
print(f"{len(tiles)} tiles of {step} um: mean {sum(values) / len(values):.1f}%, "
      f"95th percentile {values[int(0.95 * len(values))]:.1f}%, highest {values[-1]:.1f}%, "
      f"{sum(value >= 100 for value in values)} tiles at 100% or more")
