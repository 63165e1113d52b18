#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : small PNG of a placed or routed database
# ============================================================================

import argparse
import os
import struct
import subprocess
import sys
import zlib

COLOURS = {
    "blockage": (240, 200, 240),
    "macro":    (90, 90, 200),
    "cell":     (60, 160, 60),
    "flop":     (200, 120, 40),
    "tap":      (150, 150, 150),
    "pin":      (220, 0, 0),
}


def dump(database, csv_path):
    environment = dict(os.environ, PICTURE_DB=database, PICTURE_CSV=csv_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_dump.tcl")
    subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "1", script],
                   env=environment, check=True, stdout=subprocess.DEVNULL)


def render(csv_path, png_path, scale):
    rows = [line.strip().split(",") for line in open(csv_path)]
    if not rows or rows[0][0] != "die":
        sys.exit(f"layout_picture: no die line in {csv_path}")
    die = [int(value) for value in rows[0][1:]]
    width = int((die[2] - die[0]) / 1000 * scale) + 1
    height = int((die[3] - die[1]) / 1000 * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    for kind in COLOURS:
        for row in rows[1:]:
            if row[0] != kind:
                continue
            x0, y0, x1, y1 = (int(value) for value in row[1:])
            left = int(x0 / 1000 * scale)
            right = max(left + 1, int(x1 / 1000 * scale))
            bottom = int(y0 / 1000 * scale)
            top = max(bottom + 1, int(y1 / 1000 * scale))
            for y in range(max(0, bottom), min(height, top)):
                line = image[height - 1 - y]
                for x in range(max(0, left), min(width, right)):
                    line[x] = COLOURS[kind]

    write_png(image, png_path)


def write_png(image, png_path):
    height = len(image)
    width = len(image[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(png_path, "wb") as handle:
        handle.write(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    arguments = parser.parse_args()
    csv_path = arguments.png + ".csv"
    dump(arguments.database, csv_path)
    render(csv_path, arguments.png, arguments.scale)
    os.remove(csv_path)


if __name__ == "__main__":
    main()
