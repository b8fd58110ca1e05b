#!/usr/bin/env python3
"""Overflow map of a global-route congestion report, as a PNG with no outside modules.

usage: congestion_map.py REPORT PNG --die W H --notch NW NH [--macros DEF]

REPORT is the file that global_route -congestion_report_file writes: each violation gives its
overflow and a gcell box in um. Each box adds its overflow to the pixels it covers (one pixel per
0.5 um), and the map shows the sum over 5 um squares, white for none and darker red for more. The
die outline is the L with its top-right quarter notched out; macros from a DEF are drawn grey.
"""
import argparse
import re
import struct
import sys
import zlib

SCALE = 2.0   # pixels per um
BIN = 5.0     # um


def read_report(path):
    text = open(path).read()
    found = re.findall(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if not found and "violation type" in text:
        sys.exit("congestion_map: no violation of %s could be read" % path)
    return [(int(o), float(x0), float(y0), float(x1), float(y1)) for o, x0, y0, x1, y1 in found]


def read_macros(path):
    macros = []
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, master, x, y in re.findall(r"- (\S+) (fake\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text):
        macros.append((master, int(x) / units, int(y) / units))
    return macros


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--notch", nargs=2, type=float, default=(0.0, 0.0))
    parser.add_argument("--macros")
    parser.add_argument("--lef-dir", default="")
    args = parser.parse_args()
    die_w, die_h = args.die
    notch_w, notch_h = args.notch
    width, height = int(die_w * SCALE) + 1, int(die_h * SCALE) + 1
    bins = {}
    total = 0
    for overflow, x0, y0, x1, y1 in read_report(args.report):
        key = (int(((x0 + x1) / 2) // BIN), int(((y0 + y1) / 2) // BIN))
        bins[key] = bins.get(key, 0) + overflow
        total += overflow
    peak = max(bins.values()) if bins else 1
    image = [[255, 255, 255] * width for _ in range(height)]

    def paint(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            row = image[height - 1 - y]
            row[3 * x:3 * x + 3] = colour

    # macros in grey, from their LEF sizes
    sizes = {}
    if args.macros:
        for master, mx, my in read_macros(args.macros):
            if master not in sizes:
                lef = open("%s/%s.lef" % (args.lef_dir, master)).read()
                w, h = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()
                sizes[master] = (float(w), float(h))
            w, h = sizes[master]
            for y in range(int(my * SCALE), int((my + h) * SCALE)):
                for x in range(int(mx * SCALE), int((mx + w) * SCALE)):
                    paint(x, y, [200, 200, 200])
    # overflow per square, drawn over the macros
    for (bx, by), overflow in bins.items():
        shade = int(230 * (1 - (overflow / peak) ** 0.5))
        for y in range(int(by * BIN * SCALE), int((by + 1) * BIN * SCALE)):
            for x in range(int(bx * BIN * SCALE), int((bx + 1) * BIN * SCALE)):
                paint(x, y, [230 if overflow else 255, shade, shade])
    # the L outline
    corners = [(0, 0), (die_w, 0), (die_w, die_h - notch_h), (die_w - notch_w, die_h - notch_h),
               (die_w - notch_w, die_h), (0, die_h), (0, 0)]
    for (xa, ya), (xb, yb) in zip(corners, corners[1:]):
        steps = int(max(abs(xb - xa), abs(yb - ya)) * SCALE) + 1
        for step in range(steps + 1):
            t = step / steps
            paint(int((xa + t * (xb - xa)) * SCALE), int((ya + t * (yb - ya)) * SCALE), [0, 0, 0])
    write_png(args.png, width, height, image)
    print("congestion_map: %d overflow in %d squares of %.0f um, peak %d, written to %s" % (total, len(bins), BIN, peak, args.png))


if __name__ == "__main__":
    main()
