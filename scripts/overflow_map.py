#!/usr/bin/env python3
"""Map of a global route's overflowing gcells.

Reads the router's congestion report (global_route -congestion_report_file)
and a boxes file from scripts/overflow_boxes.tcl, and writes a PNG: the die
in white, partitions in grey, the keep-out in blue, overflowing gcells in
red, darker where their overflow is larger. Prints the overflow by 20 um bin.
usage: overflow_map.py REPORT BOXES PNG [um per pixel]
"""
import re
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    report, boxes_file, png = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) == 5 else 0.5
    boxes = {}
    for line in open(boxes_file):
        name, *values = line.split()
        boxes[name] = [float(v) for v in values]
    if "die" not in boxes or "keepout" not in boxes:
        sys.exit("the boxes file has no die or no keep-out line")
    text = open(report).read()
    records = re.findall(
        r"violation type: .*?comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n\s*"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if text.count("violation type:") != len(records):
        sys.exit(f"{text.count('violation type:') - len(records)} records of {report} were not understood")
    x0, y0, x1, y1 = boxes["die"]
    width, height = int((x1 - x0) / scale) + 1, int((y1 - y0) / scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(box, colour):
        bx0, by0, bx1, by1 = box
        for y in range(max(0, int((by0 - y0) / scale)), min(height, int((by1 - y0) / scale) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int((bx0 - x0) / scale)), min(width, int((bx1 - x0) / scale) + 1)):
                row[x] = colour

    for name, box in boxes.items():
        if name.startswith("u_lane"):
            fill(box, (200, 200, 200))
    fill(boxes["keepout"], (120, 150, 255))
    bins = {}
    total = 0
    for _, _, overflow, gx0, gy0, gx1, gy1 in records:
        overflow = int(overflow)
        total += overflow
        level = max(0, 230 - 40 * overflow)
        fill([float(gx0), float(gy0), float(gx1), float(gy1)], (255, level, level))
        key = (int(float(gx0) // 20) * 20, int(float(gy0) // 20) * 20)
        bins[key] = bins.get(key, 0) + overflow
    write_png(png, pixels, width, height)
    print(f"{len(records)} overflowing gcells, overflow {total}")
    for (bx, by), value in sorted(bins.items(), key=lambda item: -item[1])[:10]:
        print(f"  x {bx} to {bx + 20} um, y {by} to {by + 20} um: {value}")


main()
