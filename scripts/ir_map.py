"""Static drop maps side by side, from sign-off's ir/NET.voltage.csv files.

usage: python3 ir_map.py SUPPLY_V FULL_SCALE_MV OUT.png VOLTAGE_CSV [VOLTAGE_CSV ...]

Each map shows the worst drop in every 2 um tile of the die (3 pixels a tile), from white (no drop) through yellow
and red to black at FULL_SCALE_MV and above. Maps are placed left to right in argument order.
"""
import csv
import struct
import sys
import zlib

TILE_UM = 2.0
DIE_UM = (191.862, 128.52)
GAP = 6
SCALE = 3

supply = float(sys.argv[1])
full_scale = float(sys.argv[2]) / 1000.0
out_path = sys.argv[3]
inputs = sys.argv[4:]
if not inputs:
    sys.exit("ir_map: no voltage file given")

columns = int(DIE_UM[0] / TILE_UM) + 1
rows = int(DIE_UM[1] / TILE_UM) + 1


def drop_map(path):
    tiles = {}
    count = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x = int(float(row["X location"]) / TILE_UM)
            y = int(float(row["Y location"]) / TILE_UM)
            drop = supply - float(row["Voltage"])
            if abs(drop) > abs(tiles.get((x, y), 0.0)):
                tiles[(x, y)] = drop
            count += 1
    if count == 0:
        sys.exit(f"ir_map: {path} has no rows")
    return tiles


def colour(drop):
    level = min(1.0, max(0.0, abs(drop) / full_scale))
    if level < 0.5:
        scale = level / 0.5
        return (255, 255, int(255 * (1 - scale)))
    scale = (level - 0.5) / 0.5
    return (int(255 * (1 - scale)), int(255 * (1 - scale) * (1 - scale)), 0)


maps = [drop_map(path) for path in inputs]
width = (len(maps) * columns + (len(maps) - 1) * GAP) * SCALE
raw = bytearray()
for y in range(rows - 1, -1, -1):
    line = bytearray()
    for index, tiles in enumerate(maps):
        for x in range(columns):
            line.extend(bytes(colour(tiles[(x, y)]) if (x, y) in tiles else (200, 200, 200)) * SCALE)
        if index < len(maps) - 1:
            line.extend(bytes((255, 255, 255)) * GAP * SCALE)
    for _ in range(SCALE):
        raw.append(0)
        raw.extend(line)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(out_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, rows * SCALE, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    handle.write(chunk(b"IEND", b""))
for path, tiles in zip(inputs, maps):
    print(f"{path}: worst drop {max(abs(value) for value in tiles.values()) * 1000:.1f} mV")
