#!/usr/bin/env python3
"""Small PNG of a placed design: one block per tile, coloured by the cell's top-level instance."""

import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
]
BACKGROUND = (24, 24, 24)
SCALE = 4


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y] for v in rgb) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def group_of(name, depth):
    parts = [p for p in re.split(r"[./]", name.lstrip("\\$")) if p]
    return ".".join(parts[:depth]) if parts else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a group")
    parser.add_argument("--columns", type=int, default=126, help="tile columns of the LFE5U-85F")
    parser.add_argument("--rows", type=int, default=95, help="tile rows of the LFE5U-85F")
    args = parser.parse_args()

    design = json.load(open(args.routed))
    module = next(iter(design["modules"].values()))
    tiles = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        tiles.setdefault(key, {}).setdefault(group_of(name, args.depth), 0)
        tiles[key][group_of(name, args.depth)] += 1
    if not tiles:
        sys.exit("placement_png: no placed cells in the netlist")

    counts = {}
    for groups in tiles.values():
        for group, count in groups.items():
            counts[group] = counts.get(group, 0) + count
    ranked = sorted(counts, key=counts.get, reverse=True)
    colour = {g: PALETTE[i] if i < len(PALETTE) else (128, 128, 128) for i, g in enumerate(ranked)}

    columns = max(args.columns, max(x for x, _ in tiles) + 1)
    rows = max(args.rows, max(y for _, y in tiles) + 1)
    width, height = columns * SCALE, rows * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), groups in tiles.items():
        rgb = colour[max(groups, key=groups.get)]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    write_png(args.png, width, height, pixels)
    for group in ranked[:len(PALETTE)]:
        print(f"placement_png: {group:30s} {counts[group]:7d} cells  rgb{colour[group]}")


if __name__ == "__main__":
    main()
