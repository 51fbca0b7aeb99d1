#!/usr/bin/env python3
"""Draws the gcells that the global router reports over capacity, on a grey map of guide demand."""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def read_guides(path, dbu):
    """Segments of each net: boxes that span more than one gcell along their layer."""
    boxes = []
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5:
                x1, y1, x2, y2 = (int(value) / dbu for value in fields[:4])
                boxes.append((net, fields[4], x1, y1, x2, y2))
            elif fields and fields[0] not in "()":
                sys.exit(f"error: unparsed guide line: {line.strip()}")
    if not boxes:
        sys.exit(f"error: no guides in {path}")
    return boxes


def grey(ratio):
    level = round(20 + 140 * min(ratio, 1.5) / 1.5)
    return (level, level, level)


def read_overflow(path):
    """Boxes of the congestion report, in um; the router writes one for each gcell edge over capacity."""
    boxes = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()))
            elif "bbox" in line:
                sys.exit(f"error: unparsed report line: {line.strip()}")
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--die", required=True, help="width,height in um")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--adjust", default="", help="reserve per layer, as 'M2 0.25 M3-M7 0.2'")
    parser.add_argument("--layers", default="M2,M3")
    parser.add_argument("--report", help="congestion report of the global router")
    parser.add_argument("--no-overflow", action="store_true",
                        help="the router reported no overflow, so it wrote no report")
    parser.add_argument("--columns", help="slots file; draws the lane slice columns")
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--png", required=True)
    options = parser.parse_args()

    width_um, height_um = (float(value) for value in options.die.split(","))
    # Pairs of a layer or a range of layers and its share, as the router takes them
    adjust = {}
    fields = options.adjust.split()
    if len(fields) % 2:
        sys.exit(f"error: adjustments come in pairs: {options.adjust}")
    for layers_text, share in zip(fields[::2], fields[1::2]):
        first, _, last = layers_text.partition("-")
        for number in range(int(first[1:]), int((last or first)[1:]) + 1):
            adjust[f"M{number}"] = float(share)
    layers = options.layers.split(",")
    gcell = options.gcell
    columns_x = int(width_um / gcell) + 1
    rows_y = int(height_um / gcell) + 1

    # DEMAND PER GCELL
    usage = defaultdict(int)
    for net, layer, x1, y1, x2, y2 in read_guides(options.guides, options.dbu):
        if layer not in layers:
            continue
        first_x, last_x = int(x1 / gcell + 0.01), int(x2 / gcell - 0.01)
        first_y, last_y = int(y1 / gcell + 0.01), int(y2 / gcell - 0.01)
        span = last_x - first_x if layer in HORIZONTAL else last_y - first_y
        if span < 1:
            continue
        for gx in range(first_x, last_x + 1):
            for gy in range(first_y, last_y + 1):
                usage[(layer, gx, gy)] += 1

    # RATIO AND PICTURE
    capacity = {layer: gcell / PITCH[layer] * (1 - adjust.get(layer, 0.0)) for layer in layers}
    worst = 0.0
    full = 0
    scale = options.scale
    pixels = []
    for gy in reversed(range(rows_y)):
        row = []
        for gx in range(columns_x):
            ratio = max(usage.get((layer, gx, gy), 0) / capacity[layer] for layer in layers)
            worst = max(worst, ratio)
            full += ratio >= 1.0
            row.extend([grey(ratio)] * scale)
        pixels.extend([list(row) for _ in range(scale)])
    if options.columns:
        with open(options.columns) as handle:
            next(handle)
            for line in handle:
                x, y = (float(value) for value in line.split("\t")[4:6])
                px = int(x / gcell * scale)
                py = int((height_um - y) / gcell * scale)
                if 0 <= py < len(pixels) and 0 <= px < len(pixels[py]):
                    pixels[py][px] = (90, 160, 255)
    if options.no_overflow == bool(options.report):
        sys.exit("error: give either --report or --no-overflow")
    overflow = read_overflow(options.report) if options.report else []
    for x1, y1, x2, y2 in overflow:
        for py in range(int((height_um - y2) / gcell * scale) - 1, int((height_um - y1) / gcell * scale) + 2):
            for px in range(int(x1 / gcell * scale) - 1, int(x2 / gcell * scale) + 2):
                if 0 <= py < len(pixels) and 0 <= px < len(pixels[py]):
                    pixels[py][px] = (230, 30, 30)
    write_png(options.png, pixels, columns_x * scale, rows_y * scale)
    print(f"{len(overflow)} gcell edges over capacity; guide demand on {options.layers} up to {worst:.2f} of the tracks")


if __name__ == "__main__":
    main()
