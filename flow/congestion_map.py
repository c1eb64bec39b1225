#!/usr/bin/env python3
# ----------------------------------------------------------------
# congestion_map.py  Picture of global routing overflow
# ----------------------------------------------------------------
"""Draws the die, the macros and every gcell that the global router
reported over capacity, shaded by its overflow, as a PNG."""

import argparse
import re
import struct
import sys
import zlib

MACRO_PREFIX = "RM_IHPSG13"


def read_def(path):
    units = 1000.0
    die = None
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*(?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            else:
                match = pattern.match(line)
                if match and match.group(2).startswith(MACRO_PREFIX):
                    macros.append((float(match.group(3)) / units, float(match.group(4)) / units, match.group(5)))
    if die is None:
        sys.exit("congestion map: no DIEAREA in " + path)
    return die, macros


def read_report(path):
    boxes = []
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    overflow = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
    current = None
    with open(path) as handle:
        for line in handle:
            match = overflow.search(line)
            if match:
                current = int(match.group(3))
                continue
            match = box.search(line)
            if match:
                if current is None:
                    sys.exit("congestion map: a box without its overflow in " + path)
                boxes.append(tuple(float(value) for value in match.groups()) + (current,))
                current = None
            elif line.strip() and not line.startswith(("violation type", "\tsrcs", "\tcomment")):
                sys.exit("congestion map: unparsed line in %s: %s" % (path, line.strip()))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--macro-size", type=float, nargs=2, default=(685.49, 219.77))
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per micron")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    boxes = read_report(args.report)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([255, 255, 255] * width * height)

    def fill(x1, y1, x2, y2, colour):
        for y in range(max(0, int(y1 * args.scale)), min(height, int(y2 * args.scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x1 * args.scale)), min(width, int(x2 * args.scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = colour

    for x, y, _ in macros:
        fill(x, y, x + args.macro_size[0], y + args.macro_size[1], (170, 200, 150))

    worst = max([box[4] for box in boxes], default=1)
    for x1, y1, x2, y2, overflow in boxes:
        shade = int(200 * (1 - overflow / worst))
        fill(x1, y1, x2, y2, (255, shade, 0))

    fill(0, 0, die[2], 1, (0, 0, 0))
    fill(0, die[3] - 1, die[2], die[3], (0, 0, 0))
    fill(0, 0, 1, die[3], (0, 0, 0))
    fill(die[2] - 1, 0, die[2], die[3], (0, 0, 0))
    write_png(args.png, width, height, pixels)
    print("CONGESTION %d gcells over capacity, worst overflow %d tracks, %d macros, %s"
          % (len(boxes), worst if boxes else 0, len(macros), args.png))


if __name__ == "__main__":
    main()
