#!/usr/bin/env python3
import collections
import json
import re
import struct
import sys
import zlib

# Draw where each unit was placed: one pixel block per tile, coloured by
# the unit that holds most of the tile's logic and RAM cells, so that the
# floorplan can be checked at a glance. The die's top is at the top.
if len(sys.argv) != 3:
    sys.exit("usage: unit_map_png.py PLACED_JSON OUT_PNG")

# UNIT COLOURS
UNITS = [
    (r"g_port\[(\d)\]\.u_tx_control", [(200, 40, 40), (240, 130, 40), (40, 90, 200), (40, 170, 220)]),
    (r"g_port\[(\d)\]\.u_frame_builder", [(140, 20, 20), (160, 90, 20), (20, 50, 140), (20, 110, 150)]),
    (r"g_port\[(\d)\]\.u_port_", [(250, 170, 170), (250, 210, 150), (160, 180, 250), (160, 220, 240)]),
    (r"u_host_link\.g_side\[(\d)\]", [(60, 160, 60), (150, 200, 60)]),
    (r"u_retention_([lr])", {"l": (120, 60, 160), "r": (190, 120, 220)}),
    (r"u_regs", [(90, 90, 90)]),
]
OTHER = (200, 200, 200)
EMPTY = (255, 255, 255)


def colour(name):
    for pattern, table in UNITS:
        match = re.match(pattern, name)
        if match:
            if isinstance(table, dict):
                return table[match.group(1)]
            return table[int(match.group(1))] if match.groups() else table[0]
    return OTHER


design = json.load(open(sys.argv[1]))
cells = next(iter(design["modules"].values()))["cells"]
tiles = collections.defaultdict(collections.Counter)
width = height = 0
for name, cell in cells.items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    where = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not where:
        continue
    x, y = int(where.group(1)), int(where.group(2))
    width, height = max(width, x + 1), max(height, y + 1)
    tiles[(x, y)][colour(name)] += 4 if cell["type"] == "DP16KD" else 1
if len(tiles) < 100:
    sys.exit("unit_map_png: too few placed cells in %s" % sys.argv[1])

# PIXELS
scale = 3
rows = []
for y in range(height):
    line = b""
    for x in range(width):
        counts = tiles.get((x, y))
        rgb = counts.most_common(1)[0][0] if counts else EMPTY
        line += bytes(rgb) * scale
    rows.extend([line] * scale)
raw = b"".join(b"\x00" + line for line in rows)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(sys.argv[2], "wb").write(png)
