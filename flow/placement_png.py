#!/usr/bin/env python3
# ==============================================================================
# placement_png.py
# Draw a placed netlist's cell locations as a PNG
# ==============================================================================
"""Reads the netlist nextpnr writes with --write and marks every placed cell.

Shell cells are drawn orange, core cells blue, EBRs and multipliers darker. The
picture is one pixel block per tile, so it stays small enough to commit.
"""

import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 4
COLOURS = {
    "shell": (230, 140, 30),
    "shell_hard": (150, 80, 0),
    "core": (60, 110, 220),
    "core_hard": (20, 40, 140),
    "empty": (245, 245, 245),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("png")
    parser.add_argument("--shell-prefix", default="u_shell.")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    top = next(iter(m for m in design["modules"].values()
                    if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit("placement_png: no top module in the netlist")

    tiles = {}
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        x, y = int(match.group(1)), int(match.group(2))
        part = "shell" if name.startswith(args.shell_prefix) else "core"
        if cell["type"] in ("DP16KD", "MULT18X18D", "PDPW16KD", "ALU54B"):
            part += "_hard"
        if tiles.get((x, y), "").endswith("_hard"):
            continue
        tiles[(x, y)] = part
    if placed == 0:
        sys.exit("placement_png: no placed cell found")

    width = (max(x for x, _ in tiles) + 2) * SCALE
    height = (max(y for _, y in tiles) + 2) * SCALE
    pixels = bytearray(COLOURS["empty"] * (width * height))
    for (x, y), part in tiles.items():
        colour = bytes(COLOURS[part])
        for dy in range(SCALE):
            row = (y * SCALE + dy) * width
            for dx in range(SCALE):
                offset = (row + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = colour
    write_png(args.png, width, height, pixels)
    print(f"placement_png: {placed} cells on {len(tiles)} tiles")


if __name__ == "__main__":
    main()
