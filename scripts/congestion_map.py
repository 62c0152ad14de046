#!/usr/bin/env python3
# ============================================================================
# congestion_map.py    Picture of global-route edges over the reserve
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

SCALE = 0.25
BACKGROUND = (255, 255, 255)
MACRO = (150, 190, 120)
ALWAYS_ON = (215, 215, 235)
LEVELS = [(255, 200, 0), (255, 120, 0), (220, 0, 0), (120, 0, 120)]


def read_layout(path, lefs):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    region = re.search(r"^\s*- PD_SW \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    switched = [int(value) / dbu for value in region.groups()] if region else None
    macros = []
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(),
                                                  re.S | re.M):
                sizes[name] = (float(width), float(height))
    for master, x, y in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if master in sizes:
            x, y = int(x) / dbu, int(y) / dbu
            macros.append((x, y, x + sizes[master][0], y + sizes[master][1]))
    return die, switched, macros


def read_congestion(path):
    with open(path) as handle:
        text = handle.read()
    entries = re.findall(r"congestion:(-?\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.strip() and not entries:
        raise SystemExit(f"no congestion entry could be read from {path}")
    return [(int(over), *(float(value) for value in box)) for over, *box in entries]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the gcell edges over the reserve on the floorplan.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--congestion", required=True, help="congestion report of the global route")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, switched, macros = read_layout(args.layout, args.lef)
    edges = read_congestion(args.congestion)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value * SCALE) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[row + x] = colour

    if switched:
        fill((die[0], die[1], switched[0], die[3]), ALWAYS_ON)
    for box in macros:
        fill(box, MACRO)
    # An edge is a few pixels at this scale, so each one is drawn 8 um wider.
    for over, x0, y0, x1, y1 in sorted(edges):
        fill((x0 - 4, y0 - 4, x1 + 4, y1 + 4), LEVELS[min(max(over, 1), len(LEVELS)) - 1])
    write_png(args.out, pixels, width, height)
    total = sum(over for over, *_box in edges)
    print(f"{len(edges)} gcell edges over the reserve by {total} tracks, drawn to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
