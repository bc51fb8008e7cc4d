#!/usr/bin/env python3
# Close-up picture of trunk pins

import struct
import sys
import zlib

LAYER_COLOURS = {
    "M1": (150, 150, 150),
    "M2": (31, 119, 180),
    "M3": (44, 160, 44),
    "M4": (255, 127, 14),
    "M5": (148, 103, 189),
    "M6": (214, 39, 40),
    "M7": (140, 86, 75),
}
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: closeup.py BOXES PNG [PANEL_PIXELS]")
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 320
    regions = {}
    boxes = {}
    names = []
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "region" and len(parts) == 6:
                names.append(parts[1])
                regions[parts[1]] = [int(value) for value in parts[2:6]]
                boxes[parts[1]] = []
            elif parts[0] == "box" and len(parts) == 8 and parts[1] in boxes:
                boxes[parts[1]].append((parts[2], parts[3], [int(value) for value in parts[4:8]]))
            else:
                sys.exit(f"closeup.py: FAIL (line {number} unparsed: {line.strip()})")
    if not names:
        sys.exit("closeup.py: FAIL (no region)")

    gap = 8
    width = len(names) * size + (len(names) - 1) * gap
    image = [[255] * (3 * width) for _ in range(size)]

    def blend(x, y, colour, alpha):
        pixel = image[y]
        for channel in range(3):
            index = 3 * x + channel
            pixel[index] = int(pixel[index] * (1 - alpha) + colour[channel] * alpha)

    for panel, name in enumerate(names):
        x1, y1, x2, y2 = regions[name]
        scale = size / max(x2 - x1, y2 - y1)
        left = panel * (size + gap)

        def pixels(rect):
            a = max(0, int((rect[0] - x1) * scale))
            b = min(size - 1, int((rect[2] - x1) * scale))
            c = max(0, int((y2 - rect[3]) * scale))
            d = min(size - 1, int((y2 - rect[1]) * scale))
            return a, b, c, d

        for layer in ORDER:
            for kind, box_layer, rect in boxes[name]:
                if box_layer != layer or kind in ("pin", "window", "cut"):
                    continue
                colour = LAYER_COLOURS.get(layer, (0, 0, 0))
                if kind == "other":
                    colour, alpha = (120, 120, 120), 0.5
                elif kind == "power":
                    alpha = 0.25
                else:
                    alpha = 0.8
                a, b, c, d = pixels(rect)
                for y in range(c, d + 1):
                    for x in range(a, b + 1):
                        blend(left + x, y, colour, alpha)
            if layer == "M1":
                for kind, box_layer, rect in boxes[name]:
                    if kind == "pin":
                        a, b, c, d = pixels(rect)
                        for y in range(c, d + 1):
                            for x in range(a, b + 1):
                                blend(left + x, y, (0, 0, 0), 0.6)
        for kind, box_layer, rect in boxes[name]:
            if kind in ("window", "cut"):
                outline = (0, 0, 0) if kind == "window" else (0, 90, 220)
                a, b, c, d = pixels(rect)
                for x in range(a, b + 1):
                    for y in (c, d):
                        blend(left + x, y, outline, 1.0)
                for y in range(c, d + 1):
                    for x in (a, b):
                        blend(left + x, y, outline, 1.0)
    png(sys.argv[2], width, size, image)
    print(f"closeup.py: {len(names)} panels written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
