#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_png.py  Placement density picture from an ECP5 text config
# ----------------------------------------------------------------------------
"""Reads the text configuration that nextpnr-ecp5 writes (--textcfg) and draws
one pixel block per tile: dark for an unused tile, brighter the more slice
configuration the tile holds, blue for block RAM tiles and green for I/O
tiles. Writes a PNG with the standard library only."""

import argparse
import re
import struct
import sys
import zlib

SCALE = 4


def read_tiles(path):
    tiles = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(".tile "):
                match = re.match(r"\.tile R(\d+)C(\d+):(\S+)", line)
                current = None
                if match:
                    current = (int(match.group(1)), int(match.group(2)))
                    tiles.setdefault(current, [match.group(3), 0])
            elif current is not None and (line.startswith("word:") or line.startswith("enum:")):
                kind = tiles[current][0]
                if " SLICE" in line or kind.startswith(("MIB_EBR", "EBR")) \
                        or "PIO" in kind or "PIC" in kind:
                    tiles[current][1] += 1
    return tiles


def colour(kind, count, peak):
    if count == 0:
        return (24, 24, 24)
    level = min(255, 80 + int(175 * count / max(peak, 1)))
    if kind.startswith(("MIB_EBR", "EBR")):
        return (40, 80, level)
    if "PIO" in kind or "PIC" in kind:
        return (40, level, 60)
    return (level, level // 2 + 40, 30)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("png")
    args = parser.parse_args()

    tiles = read_tiles(args.config)
    if not tiles:
        print("placement_png: no tiles in %s" % args.config)
        return 1
    rows = 1 + max(r for r, _ in tiles)
    cols = 1 + max(c for _, c in tiles)
    logic = [count for (kind, count) in tiles.values() if kind.startswith("PLC")]
    peak = max(logic) if logic else 1
    grid = [[(24, 24, 24)] * cols for _ in range(rows)]
    for (row, col), (kind, count) in tiles.items():
        shade = colour(kind, count, peak)
        if shade != (24, 24, 24) or grid[row][col] == (24, 24, 24):
            grid[row][col] = shade
    pixels = []
    for row in grid:
        line = [pixel for pixel in row for _ in range(SCALE)]
        pixels.extend([line] * SCALE)
    write_png(args.png, pixels, cols * SCALE, rows * SCALE)
    used = sum(1 for kind, count in tiles.values() if kind.startswith("PLC") and count)
    print("placement_png: %d of %d logic tiles used, %s" % (
        used, sum(1 for kind, _ in tiles.values() if kind.startswith("PLC")), args.png))
    return 0


if __name__ == "__main__":
    sys.exit(main())
