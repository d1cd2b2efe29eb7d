#!/usr/bin/env python3
"""Draw a placed nextpnr-ecp5 netlist as a PNG, one colour per top-level unit."""
import argparse
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("mac", (31, 119, 180)),
    ("parser", (255, 127, 14)),
    ("dispatcher", (140, 86, 75)),
    ("lane", (44, 160, 44)),
    ("dictionary", (214, 39, 40)),
    ("allocator", (148, 103, 189)),
    ("join", (227, 119, 194)),
    ("sdram", (127, 127, 127)),
    ("trace", (188, 189, 34)),
    ("other", (23, 190, 207)),
]
PATTERNS = [
    ("mac", r"(^|\.)mac\.|rtl/mac/"),
    ("parser", r"(^|\.)parser\.|column_parser"),
    ("dispatcher", r"(^|\.)dispatch\.|dispatcher"),
    ("lane", r"(^|\.)probe\.|rtl/lane/"),
    ("dictionary", r"(^|\.)dictionary\.|rtl/dict/"),
    ("allocator", r"(^|\.)allocator\.|rtl/alloc/"),
    ("join", r"(^|\.)join_unit\.|rtl/join/"),
    ("sdram", r"(^|\.)sdram\.|rtl/sdram/"),
    ("trace", r"(^|\.)trace\.|rtl/trace/"),
]


def unit_of(name, source):
    # Instance names survive on flops and block RAMs; mapped LUTs keep only their source file.
    for text in (name, source):
        for unit, pattern in PATTERNS:
            if re.search(pattern, text):
                return unit
    return "other"


def read_floorplan(path):
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            # A fixed cell is no region.
            if fields[0] == "bel" and len(fields) == 3:
                continue
            try:
                boxes.append(tuple(int(value) for value in fields[1:5]))
            except ValueError:
                sys.exit(f"placement_picture: {path}:{number}: unparsed region")
            if len(boxes[-1]) != 4:
                sys.exit(f"placement_picture: {path}:{number}: unparsed region")
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="placed or routed JSON written by nextpnr --write")
    parser.add_argument("picture")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--floorplan", help="region file whose rectangles are drawn in black")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit("placement_picture: expected one flattened top module")
    cells = next(iter(modules.values()))["cells"]

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement_picture: unparsed bel {bel}")
        source = str(cell.get("attributes", {}).get("src", ""))
        placed.append((int(match.group(1)), int(match.group(2)), unit_of(name, source)))
    if not placed:
        sys.exit("placement_picture: no placed cell in the netlist")

    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    counts = {}
    for x, y, unit in placed:
        counts.setdefault((x, y), {}).setdefault(unit, 0)
        counts[(x, y)][unit] += 1

    colours = dict(UNITS)
    scale = args.scale
    legend_height = 14 * scale
    width, height = columns * scale, rows * scale + legend_height
    pixels = bytearray([255] * (width * height * 3))
    for (x, y), tally in counts.items():
        unit = max(tally, key=tally.get)
        colour = colours[unit]
        for dy in range(scale):
            for dx in range(scale):
                offset = ((y * scale + dy) * width + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # REGION OUTLINES
    if args.floorplan:
        for x0, y0, x1, y1 in read_floorplan(args.floorplan):
            left, top = x0 * scale, y0 * scale
            right = min((x1 + 1) * scale, columns * scale) - 1
            bottom = min((y1 + 1) * scale, rows * scale) - 1
            for x in range(left, right + 1):
                for y in (top, bottom):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(3)
            for y in range(top, bottom + 1):
                for x in (left, right):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(3)

    # LEGEND
    # One swatch per unit along the bottom, in the order of UNITS.
    swatch = width // len(UNITS)
    for index, (_, colour) in enumerate(UNITS):
        for y in range(rows * scale + 2 * scale, height - 2 * scale):
            for x in range(index * swatch + scale, (index + 1) * swatch - scale):
                offset = (y * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    write_png(args.picture, width, height, pixels)
    totals = {}
    for _, _, unit in placed:
        totals[unit] = totals.get(unit, 0) + 1
    print("legend, left to right: " + ", ".join(unit for unit, _ in UNITS))
    print("placed cells: " + ", ".join(f"{unit} {totals.get(unit, 0)}" for unit, _ in UNITS))


if __name__ == "__main__":
    main()
