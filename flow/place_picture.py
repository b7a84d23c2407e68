# ============================================================================
# place_picture.py  Draws the placed block from a shape list as a PNG
# ============================================================================
# python3 flow/place_picture.py SHAPES.txt OUT.png
# Each line of SHAPES.txt: kind x1 y1 x2 y2 (um); the first line is the die.

import struct
import sys
import zlib

COLORS = {
    "die":    (255, 255, 255),
    "core":   (236, 236, 236),
    "cell":   (120, 160, 220),
    "flop":   (40, 70, 160),
    "buffer": (240, 150, 40),
    "tap":    (200, 200, 200),
    "macro":  (90, 90, 90),
    "pins":   (220, 40, 40),
    "strap":  (60, 170, 60),
    "port":   (200, 0, 160),
}
ORDER = ["die", "core", "tap", "cell", "buffer", "flop", "macro", "pins", "strap", "port"]
WIDTH = 1600


def main(shapes_path, out_path):
    shapes = [line.split() for line in open(shapes_path) if line.strip()]
    die = [float(v) for v in shapes[0][1:]]
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(COLORS["die"] * WIDTH) for _ in range(height)]

    def fill(box, color):
        x1 = max(0, int((box[0] - die[0]) * scale))
        x2 = min(WIDTH - 1, max(x1, int((box[2] - die[0]) * scale)))
        y1 = max(0, int((die[3] - box[3]) * scale))
        y2 = min(height - 1, max(y1, int((die[3] - box[1]) * scale)))
        run = bytes(color) * (x2 - x1 + 1)
        for y in range(y1, y2 + 1):
            pixels[y][3 * x1:3 * (x2 + 1)] = run

    for kind in ORDER:
        for shape in shapes:
            if shape[0] == kind:
                fill([float(v) for v in shape[1:]], COLORS[kind])

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    chunk = lambda tag, data: (struct.pack(">I", len(data)) + tag + data
                               + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff))
    png = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    open(out_path, "wb").write(png)


main(sys.argv[1], sys.argv[2])
