#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib
from collections import Counter

# UNIT COLOURS
# First matching prefix wins. The legend is printed with the picture.
UNITS = [
    ("u_dsc_core.g_pair[0].", "slice pair 0", (31, 119, 180)),
    ("u_dsc_core.g_pair[1].", "slice pair 1", (44, 160, 44)),
    ("u_dsc_core.", "core control and packer", (23, 190, 207)),
    ("u_speed_bridge.", "speed bridge", (214, 39, 40)),
    ("u_link_tx.", "link transmitter", (255, 127, 14)),
    ("u_host_bridge.", "host bridge", (148, 103, 189)),
    ("u_reg_file.", "register file", (140, 86, 75)),
    ("u_trace_capture.", "trace capture", (227, 119, 194)),
]
OTHER = ("clocks, resets and top level", (127, 127, 127))
EMPTY = (255, 255, 255)
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def unit_of(name):
    for prefix, label, colour in UNITS:
        if name.startswith(prefix):
            return label, colour
    return OTHER


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(routed_path, png_path, scale=4):
    modules = json.load(open(routed_path))["modules"].values()
    module = max(modules, key=lambda m: len(m.get("cells", {})))

    # TILE MAJORITY
    tiles = {}
    placed = 0
    for name, cell in module["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        placed += 1
        tiles.setdefault((int(match[1]), int(match[2])), Counter())[unit_of(name)] += 1
    if not tiles:
        print(f"no placed cell in {routed_path}")
        return 1

    # PICTURE
    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    rows = []
    for y in range(height):
        line = bytearray()
        for x in range(width):
            colour = tiles[(x, y)].most_common(1)[0][0][1] if (x, y) in tiles else EMPTY
            line += bytes(colour) * scale
        rows += [line] * scale
    write_png(png_path, width * scale, height * scale, rows)

    counts = Counter()
    for tile in tiles.values():
        for (label, _), count in tile.items():
            counts[label] += count
    print(f"{png_path}: {width * scale}x{height * scale}, {placed} cells on {len(tiles)} tiles")
    for _, label, colour in UNITS + [("", *OTHER)]:
        print(f"legend #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x} {label}: {counts[label]} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
