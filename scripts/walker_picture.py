#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# walker_picture.py   PNG of the boxes that walker_picture.tcl writes: macros
#                     green, registers grey, walker registers red, the walker
#                     corridor as a yellow frame
# ----------------------------------------------------------------------------
"""Usage: walker_picture.py BOXES PNG [PIXELS_PER_UM]"""

import struct
import sys
import zlib

COLOURS = {"macro": (150, 200, 110), "flop": (110, 110, 110), "walker": (230, 40, 40)}
FRAME = (240, 220, 40)
OUTLINE = (200, 200, 200)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 3.0
    boxes = {"macro": [], "flop": [], "walker": []}
    die = corridor = outline = None
    with open(sys.argv[1]) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            kind, values = words[0], [float(word) for word in words[1:]]
            if kind == "die":
                die = values
            elif kind == "outline":
                outline = values
            elif kind == "corridor":
                corridor = values
            elif kind in boxes and len(values) == 4:
                boxes[kind].append(values)
            else:
                sys.exit(f"{sys.argv[1]}:{number}: cannot read '{line.strip()}'")
    if die is None or corridor is None or outline is None or not boxes["walker"]:
        sys.exit(f"{sys.argv[1]}: die, outline, corridor or walker registers missing")
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    pixels = [bytearray(width * 3) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int(x0 * scale) - grow)
        right = min(width - 1, max(left, int(x1 * scale)) + grow)
        bottom = max(0, int(y0 * scale) - grow)
        top = min(height - 1, max(bottom, int(y1 * scale)) + grow)
        for row in range(bottom, top + 1):
            line = pixels[height - 1 - row]
            line[left * 3:(right + 1) * 3] = bytes(colour) * (right - left + 1)

    points = list(zip(outline[0::2], outline[1::2]))
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        fill(min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb), OUTLINE)
    for kind in ("macro", "flop", "walker"):
        for box in boxes[kind]:
            fill(*box, COLOURS[kind], grow=1 if kind == "walker" else 0)
    west, low, east, high = corridor
    for box in ((west, low, east, low), (east, low, east, high), (west, high, east, high), (west, low, west, high)):
        fill(*box, FRAME)

    raw = b"".join(b"\x00" + bytes(line) for line in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(sys.argv[2], "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))
    print(f"walker_picture: {len(boxes['walker'])} walker registers, {len(boxes['flop'])} other registers, "
          f"{len(boxes['macro'])} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
