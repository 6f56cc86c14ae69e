#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_png.py  Placement picture by unit, with the used pin banks
# ----------------------------------------------------------------------------
"""Reads a placed or routed design that nextpnr-ecp5 wrote with --write and
draws one block per tile in the colour of the unit that holds most of its
cells, taken from the cells' hierarchical names. Used pins are drawn white
and the bank of every used pin is marked outside the die edge, from the
Trellis database (TRELLIS_DB or the usual install folders). Writes a PNG
with the standard library only."""

import argparse
import json
import os
import re
import struct
import sys
import zlib

SCALE  = 4
MARGIN = 24
GAP    = 20
ROW    = 12

EMPTY = (12, 12, 12)
DIE   = (40, 40, 40)
PIN   = (255, 255, 255)
BANK  = (150, 150, 150)
TEXT  = (230, 230, 230)

# Unit, cell name pattern and colour. The first match wins, so cells that
# nextpnr or synthesis named without a hierarchy fall to "other".
UNITS = [
    ("ports",           r"^u_subsystem\.g_port\[",   (230, 159,   0)),
    ("L2 TLB",          r"^u_subsystem\.u_l2tlb\.",  ( 86, 180, 233)),
    ("walker",          r"^u_subsystem\.u_walker\.", (  0, 158, 115)),
    ("crossbar",        r"^u_subsystem\.u_xbar\.",   (240, 228,  66)),
    ("SDRAM channels",  r"^u_sdram\d\.",             (  0, 114, 178)),
    ("RGMII links",     r"^u_rgmii\d\.",             (213,  94,   0)),
    ("request engines", r"^g_engine\[",              (204, 121, 167)),
    ("trace",           r"^u_subsystem\.u_trace\.",  (160, 160, 255)),
    ("host bridge",     r"^(u_host|u_shell_regs|u_subsystem\.u_config)\.", (170, 100, 60)),
    ("other",           r"",                         (120, 120, 120)),
]

TRELLIS_FOLDERS = ["/usr/local/share/trellis/database", "/usr/share/trellis/database",
                   "/usr/share/fpga-trellis/database"]
DEVICE = "LFE5U-85F"

BEL_RE = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")

# ============================================================================
# Font, 5 x 7, one hex value per row
# ============================================================================

GLYPHS = {
    "A": "0E 11 11 1F 11 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1E 11 11 11 11 11 1E", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", "-": "00 00 00 1F 00 00 00", " ": "00 00 00 00 00 00 00",
    ",": "00 00 00 00 0C 04 08", ".": "00 00 00 00 00 0C 0C", "/": "00 01 02 04 08 10 00",
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[EMPTY] * width for _ in range(height)]

    def box(self, x, y, width, height, colour):
        for row in range(max(0, y), min(self.height, y + height)):
            line = self.pixels[row]
            for col in range(max(0, x), min(self.width, x + width)):
                line[col] = colour

    def text(self, x, y, string, colour=TEXT):
        for char in string.upper():
            rows = GLYPHS.get(char, GLYPHS[" "]).split()
            for dy, bits in enumerate(rows):
                value = int(bits, 16)
                for dx in range(5):
                    if value & (0x10 >> dx):
                        self.box(x + dx, y + dy, 1, 1, colour)
            x += 6

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in self.pixels)

        def chunk(tag, data):
            body = tag + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


# ============================================================================
# Inputs
# ============================================================================

def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return len(UNITS) - 1


def read_placement(path):
    """Cells per tile and unit, and the bel of every I/O cell."""
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise ValueError("expected one flattened module, found %d" % len(modules))
    cells = next(iter(modules.values())).get("cells", {})
    tiles = {}
    pins = []
    unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL_RE.match(bel)
        if not match:
            unplaced += 1
            continue
        col, row, site = int(match.group(1)), int(match.group(2)), match.group(3)
        if cell.get("type") == "TRELLIS_IO":
            pins.append((row, col, site))
            continue
        counts = tiles.setdefault((row, col), [0] * len(UNITS))
        counts[unit_of(name)] += 1
    if unplaced:
        raise ValueError("%d cells have no placement" % unplaced)
    return tiles, pins


def read_banks(database):
    folders = [database] if database else TRELLIS_FOLDERS
    for folder in folders:
        path = os.path.join(folder, "ECP5", DEVICE, "iodb.json")
        if os.path.isfile(path):
            with open(path) as handle:
                data = json.load(handle)
            return {(entry["row"], entry["col"], entry["pio"]): entry["bank"]
                    for entry in data["pio_metadata"]}
    raise FileNotFoundError("Trellis iodb.json for %s not found in %s" % (DEVICE, ", ".join(folders)))


# ============================================================================
# Picture
# ============================================================================

def edge_of(row, col, rows, cols):
    if row == 0:
        return "top"
    if row == rows - 1:
        return "bottom"
    if col == 0:
        return "left"
    return "right"


def draw_banks(canvas, banks, used_banks, rows, cols):
    """A bar outside the die edge over the extent of each used bank."""
    spans = {}
    for (row, col, _), bank in banks.items():
        if bank not in used_banks:
            continue
        edge = edge_of(row, col, rows, cols)
        along = col if edge in ("top", "bottom") else row
        low, high = spans.get((bank, edge), (along, along))
        spans[(bank, edge)] = (min(low, along), max(high, along))
    for (bank, edge), (low, high) in sorted(spans.items()):
        start, length = low * SCALE, (high - low + 1) * SCALE
        label = "B%d" % bank
        middle = start + length // 2
        if edge == "top":
            canvas.box(MARGIN + start, MARGIN - 5, length, 3, BANK)
            canvas.text(MARGIN + middle - 5, MARGIN - 14, label)
        elif edge == "bottom":
            canvas.box(MARGIN + start, MARGIN + rows * SCALE + 2, length, 3, BANK)
            canvas.text(MARGIN + middle - 5, MARGIN + rows * SCALE + 7, label)
        elif edge == "left":
            canvas.box(MARGIN - 5, MARGIN + start, 3, length, BANK)
            canvas.text(MARGIN - 19, MARGIN + middle - 3, label)
        else:
            canvas.box(MARGIN + cols * SCALE + 2, MARGIN + start, 3, length, BANK)
            canvas.text(MARGIN + cols * SCALE + 8, MARGIN + middle - 3, label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement", help="design written by nextpnr-ecp5 --write")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--trellis-db", default=os.environ.get("TRELLIS_DB", ""))
    args = parser.parse_args()

    try:
        tiles, pins = read_placement(args.placement)
        banks = read_banks(args.trellis_db)
    except (OSError, ValueError, KeyError) as error:
        print("placement_png: %s" % error)
        return 1
    if not tiles:
        print("placement_png: no placed cells in %s" % args.placement)
        return 1

    rows = 1 + max(row for row, _, _ in banks)
    cols = 1 + max(col for _, col, _ in banks)
    used_banks = set()
    for row, col, site in pins:
        key = (row, col, site[-1])
        if key not in banks:
            print("placement_png: pin bel X%d/Y%d/%s is not in the Trellis database" % (col, row, site))
            return 1
        used_banks.add(banks[key])

    legend_width = 6 * max([len(args.title)] + [len(name) + 2 for name, _, _ in UNITS]) + 8
    canvas = Canvas(2 * MARGIN + cols * SCALE + GAP + legend_width, 2 * MARGIN + rows * SCALE)

    # Tiles by majority unit
    canvas.box(MARGIN, MARGIN, cols * SCALE, rows * SCALE, DIE)
    tile_counts = [0] * len(UNITS)
    cell_counts = [0] * len(UNITS)
    other = len(UNITS) - 1
    for (row, col), counts in tiles.items():
        named = counts[:other]
        winner = named.index(max(named)) if max(named) > 0 else other
        tile_counts[winner] += 1
        for index, count in enumerate(counts):
            cell_counts[index] += count
        canvas.box(MARGIN + col * SCALE, MARGIN + row * SCALE, SCALE, SCALE, UNITS[winner][2])

    # Pins and banks
    for row, col, _ in pins:
        canvas.box(MARGIN + col * SCALE + 1, MARGIN + row * SCALE + 1, SCALE - 2, SCALE - 2, PIN)
    draw_banks(canvas, banks, used_banks, rows, cols)

    # Legend
    x = 2 * MARGIN + cols * SCALE + GAP - 8
    y = MARGIN
    if args.title:
        canvas.text(x, y, args.title)
        y += 2 * ROW
    for name, _, colour in UNITS:
        canvas.box(x, y, 8, 8, colour)
        canvas.text(x + 12, y + 1, name)
        y += ROW
    canvas.box(x + 2, y + 2, 4, 4, PIN)
    canvas.text(x + 12, y + 1, "used pin")
    y += ROW
    canvas.box(x, y + 3, 8, 3, BANK)
    canvas.text(x + 12, y + 1, "bank in use")

    canvas.write_png(args.png)
    print("| Unit | Cells | Tiles |")
    print("|---|---|---|")
    for index, (name, _, _) in enumerate(UNITS):
        print("| %s | %d | %d |" % (name, cell_counts[index], tile_counts[index]))
    print("placement_png: %d tiles, %d pins in banks %s, %s (%d bytes)" % (
        len(tiles), len(pins), ", ".join(map(str, sorted(used_banks))), args.png,
        os.path.getsize(args.png)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
