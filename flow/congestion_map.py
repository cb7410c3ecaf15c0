#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_map.py  Picture of a router2 congestion heatmap
# ---------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib

SCALE = 6


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Render a router2 congestion-by-coordinate file")
    parser.add_argument("heatmap", help="h_congestion_by_coordinate_N.csv, one line per column x")
    parser.add_argument("picture")
    args = parser.parse_args()

    try:
        with open(args.heatmap) as handle:
            columns = [[int(value) for value in row if value != ""] for row in csv.reader(handle)]
    except (OSError, ValueError) as error:
        print(f"congestion_map: FAIL, cannot read {args.heatmap}: {error}")
        return 1
    if not columns or not columns[0]:
        print(f"congestion_map: FAIL, {args.heatmap} is empty")
        return 1

    # Overuse per tile, black for none and up to white at the maximum
    width, height = len(columns), max(len(column) for column in columns)
    peak = max(max(column) for column in columns) or 1
    pixels = bytearray(width * SCALE * height * SCALE * 3)
    for x, column in enumerate(columns):
        for y, value in enumerate(column):
            level = value / peak
            colour = (int(255 * min(1.0, 2 * level)), int(255 * max(0.0, 2 * level - 1)), 40 if value else 0)
            for dy in range(SCALE):
                for dx in range(SCALE):
                    offset = (((y * SCALE + dy) * width * SCALE) + x * SCALE + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)
    write_png(args.picture, width * SCALE, height * SCALE, pixels)
    print(f"congestion_map: {args.picture}, {width} x {height} tiles, "
          f"total {sum(map(sum, columns))}, peak {peak}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
