"""Draws the boxes from layout_boxes.tcl into a small PNG, cells coloured by unit."""

import struct
import sys
import zlib

PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
           (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207), (57, 59, 121), (173, 73, 74),
           (99, 121, 57), (206, 109, 189), (140, 162, 82), (107, 110, 207), (255, 187, 120), (152, 223, 138),
           (255, 152, 150), (197, 176, 213), (196, 156, 148), (247, 182, 210), (219, 219, 141), (158, 218, 229)]


def main(boxes_path, png_path, width=640):
    rows = [line.split() for line in open(boxes_path)]
    die = [float(value) for value in next(row for row in rows if row[0] == "die")[2:]]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]
    units = sorted({row[1] for row in rows if row[0] == "cell"})
    colour = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}

    def fill(box, rgb, stripe=0):
        x0, y0, x1, y1 = (int((value - die[index % 2]) * scale) for index, value in enumerate(box))
        for y in range(max(y0, 0), min(max(y1, y0 + 1), height)):
            for x in range(max(x0, 0), min(max(x1, x0 + 1), width)):
                if not stripe or (x + y) % stripe == 0:
                    image[height - 1 - y][x] = rgb

    for row in rows:
        box = [float(value) for value in row[2:]]
        if row[0] == "macro":
            fill(box, (200, 200, 200))
        elif row[0] == "cell":
            fill(box, colour[row[1]])
    for row in rows:
        box = [float(value) for value in row[2:]]
        if row[0] == "band":
            fill(box, (230, 120, 40), stripe=7)
        elif row[0] == "pin":
            fill(box, (0, 0, 0))

    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    for unit in units:
        print(f"{unit}: rgb{colour[unit]}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
