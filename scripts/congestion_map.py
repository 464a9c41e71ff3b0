#!/usr/bin/env python3
# Congestion map

import argparse
import re
import struct
import sys
import zlib

SCALE = 4


def fail(message):
    print(f"congestion map: {message}", file=sys.stderr)
    sys.exit(1)


# Read the die and the macro outlines from the DEF and the macros' LEF sizes
def read_layout(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail(f"no DIEAREA in {def_path}")
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    macros = []
    pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in text.splitlines():
        match = pattern.match(line)
        if not match:
            continue
        master, x, y, orient = match.groups()
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((int(x) / units, int(y) / units, w, h))
    return width, height, macros


# Sum the overflow of each gcell edge of the router's report
def read_congestion(path):
    text = open(path).read()
    cells = []
    # The edge's overflow is its congestion figure: capacity and usage are rounded, and an edge
    # reported at 14 of 14 tracks can still be one track over (R87).
    for overflow, box in re.findall(
            r"capacity:\d+\s+usage:\d+\s+congestion:(\d+)\s+bbox = (\([^)]*\)\s*-\s*\([^)]*\))", text):
        numbers = [float(value) for value in re.findall(r"-?[\d.]+", box)]
        cells.append((numbers, int(overflow)))
    entries = text.count("violation type")
    if entries != len(cells):
        fail(f"{entries - len(cells)} of the {entries} entries of {path} could not be read")
    return cells


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    width, height, macros = read_layout(options.def_path, options.lef)
    cells = read_congestion(options.congestion)
    print(f"congestion map: die {width:.1f} x {height:.1f} um, {len(macros)} macros, {len(cells)} gcell edges reported")

    # Draw the die white, the macros grey and each crowded edge by its overflow
    pixels_x, pixels_y = int(width * SCALE) + 1, int(height * SCALE) + 1
    image = [[255] * (3 * pixels_x) for _ in range(pixels_y)]

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * SCALE)), min(pixels_y, int(y1 * SCALE) + 1)):
            row = image[pixels_y - 1 - py]
            for px in range(max(0, int(x0 * SCALE)), min(pixels_x, int(x1 * SCALE) + 1)):
                row[3 * px:3 * px + 3] = colour

    for x, y, w, h in macros:
        fill(x, y, x + w, y + h, (190, 190, 190))
    over_edges = 0
    for (x0, y0, x1, y1), overflow in cells:
        if overflow <= 0:
            continue
        over_edges += 1
        shade = max(0, 200 - 100 * (overflow - 1))
        fill(x0, y0, x1, y1, (255, shade, 0))
    print(f"congestion map: {over_edges} gcell edges over their adjusted capacity")
    write_png(options.out, pixels_x, pixels_y, image)
    print(f"congestion map: wrote {options.out}, {pixels_x} x {pixels_y} pixels")


if __name__ == "__main__":
    main()
