#!/usr/bin/env python3
# ============================================================================
# placement_png.py
# Placement picture of a routed design, coloured by unit
# ============================================================================

import argparse
import collections
import json
import re
import struct
import sys
import zlib

import numpy

PALETTE = [
    ("red", (220, 50, 47)), ("blue", (38, 110, 210)), ("green", (60, 160, 60)),
    ("orange", (240, 140, 20)), ("purple", (140, 80, 190)), ("cyan", (20, 180, 190)),
    ("magenta", (210, 60, 160)), ("olive", (150, 150, 30)), ("brown", (140, 90, 50)),
    ("pink", (240, 150, 170)),
]
OTHER = ("grey", (150, 150, 150))
BACKGROUND = (245, 245, 245)
HARD_BLOCKS = {"DP16KD": (0, 0, 0), "MULT18X18D": (90, 90, 90), "ALU54B": (90, 90, 90)}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of(name, depth):
    hierarchy = name.split(".")[:-1]
    return ".".join(hierarchy[:depth]) if hierarchy else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--grid", default="127x96", help="tile columns and rows of the device")
    args = parser.parse_args()

    with open(args.routed) as handle:
        modules = json.load(handle)["modules"]
    module = next(iter(modules.values()))

    # Cells per tile and unit
    tiles = collections.defaultdict(collections.Counter)
    blocks = {}
    units = collections.Counter()
    width, height = (int(value) for value in args.grid.split("x"))
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if x >= width or y >= height:
            sys.exit(f"placement_png: {name} at {bel} lies outside the {args.grid} grid")
        if cell["type"] in HARD_BLOCKS:
            blocks[(x, y)] = cell["type"]
        if cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW") or cell["type"] in HARD_BLOCKS:
            unit = unit_of(name, args.depth)
            tiles[(x, y)][unit] += 1
            units[unit] += 1
    if not tiles:
        sys.exit(f"placement_png: no placed cells in {args.routed}")

    colours = {unit: PALETTE[index] for index, (unit, _) in enumerate(units.most_common(len(PALETTE)))}
    peak = max(sum(counter.values()) for counter in tiles.values())

    image = numpy.full((height * args.scale, width * args.scale, 3), BACKGROUND, dtype=numpy.uint8)
    for (x, y), counter in tiles.items():
        unit, _ = counter.most_common(1)[0]
        _, rgb = colours.get(unit, OTHER)
        share = 0.35 + 0.65 * sum(counter.values()) / peak
        colour = [int(255 - (255 - channel) * share) for channel in rgb]
        image[y * args.scale:(y + 1) * args.scale, x * args.scale:(x + 1) * args.scale] = colour
    for (x, y), kind in blocks.items():
        centre = slice(y * args.scale + 1, (y + 1) * args.scale - 1), slice(x * args.scale + 1, (x + 1) * args.scale - 1)
        image[centre] = HARD_BLOCKS[kind]
    write_png(args.png, image)

    print(f"Placement of {sum(units.values())} cells on a {width} x {height} tile grid, "
          f"shaded by the share of the fullest tile ({peak} cells).")
    print("Black squares are DP16KD blocks and dark grey squares are multipliers.\n")
    print("| Colour | Unit | Cells |")
    print("|---|---|---:|")
    for unit, count in units.most_common():
        name, _ = colours.get(unit, OTHER)
        print(f"| {name} | {unit} | {count} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
