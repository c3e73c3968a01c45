#!/usr/bin/env python3
"""Draw a placement density PNG from the nextpnr placed SVG, one block per tile."""
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)"[^>]*fill="([^"]+)"')


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main(svg_path, png_path, pixels_per_tile=8):
    text = open(svg_path).read()
    box = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not box:
        print(f"no viewBox in {svg_path}")
        return 1

    # Bels are counted per 50-unit tile of the SVG grid.
    pitch = 50.0
    columns = int(float(box.group(1)) / pitch) + 1
    tiles_high = int(float(box.group(2)) / pitch) + 1
    total = [[0] * columns for _ in range(tiles_high)]
    used = [[0] * columns for _ in range(tiles_high)]
    for x, y, _w, _h, fill in RECT.findall(text):
        if fill == "#fff":
            continue
        column, row = int(float(x) / pitch), int(float(y) / pitch)
        total[row][column] += 1
        used[row][column] += fill != "none"

    # White is an empty tile, red a full one, grey a tile with no bels.
    width, height = columns * pixels_per_tile, tiles_high * pixels_per_tile
    rows = []
    for row in range(tiles_high):
        line = bytearray()
        for column in range(columns):
            if total[row][column] == 0:
                colour = (235, 235, 235)
            else:
                share = used[row][column] / total[row][column]
                colour = (255, int(255 * (1 - share)), int(255 * (1 - share)))
            line += bytes(colour) * pixels_per_tile
        rows += [line] * pixels_per_tile
    write_png(png_path, width, height, rows)
    print(f"{png_path}: {width}x{height}, {sum(map(sum, used))} of {sum(map(sum, total))} bels used")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
