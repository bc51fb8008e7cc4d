#!/usr/bin/env python3
# Layout picture from instance boxes
# Usage: layout_picture.py BOXES PNG [WIDTH]

import struct
import sys
import zlib

COLOURS = {
    "macro": (90, 90, 90),
    "top": (200, 200, 200),
    "u_ingest": (214, 39, 40),
    "u_update_queue": (255, 127, 14),
    "u_sweep_control": (188, 189, 34),
    "u_solver": (148, 103, 189),
    "u_link": (140, 86, 75),
    "u_axi_registers": (23, 190, 207),
    "u_core_access": (127, 127, 127),
}
SLICE_COLOUR = (44, 160, 44)
LANE_COLOUR = (31, 119, 180)


def colour(unit):
    if unit in COLOURS:
        return COLOURS[unit]
    if unit.startswith("g_slice"):
        return SLICE_COLOUR
    if unit.startswith("g_lane"):
        return LANE_COLOUR
    return COLOURS["top"]


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

    # Read the die and the boxes
    with open(boxes_path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    x0, y0, x1, y1 = map(float, lines[0][1:5])
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    # Paint cells first and macros last
    ordered = sorted(lines[1:], key=lambda fields: fields[0] == "macro")
    for unit, *box in ordered:
        bx0, by0, bx1, by1 = map(float, box)
        left = max(0, int((bx0 - x0) * scale))
        right = min(width - 1, max(left, int((bx1 - x0) * scale)))
        top = max(0, int((y1 - by1) * scale))
        bottom = min(height - 1, max(top, int((y1 - by0) * scale)))
        shade = colour(unit)
        for row in range(top, bottom + 1):
            pixels[row][left:right + 1] = [shade] * (right + 1 - left)

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(png_path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"layout_picture: wrote {png_path} ({width} x {height})")


main()
