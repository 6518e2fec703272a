"""Layout picture: rasterize the boxes that layout_picture.tcl dumps."""

import struct
import sys
import zlib

COLOURS = {
    "macro": (90, 90, 90), "proj": (220, 60, 60), "interp": (60, 120, 220),
    "pool": (60, 180, 90), "pool_ctrl": (30, 110, 50), "tags": (230, 160, 30),
    "fill": (160, 90, 200), "banks": (120, 60, 20), "outbuf": (20, 170, 170),
    "cfg": (200, 60, 160), "seq": (240, 220, 40), "hom_table": (250, 120, 120),
    "top": (205, 205, 205),
}
WIDTH = 720


def main(dump, picture):
    boxes = []
    with open(dump) as lines:
        _, die_x, die_y = next(lines).split()
        for line in lines:
            unit, *corners = line.split()
            boxes.append((unit, [float(value) for value in corners]))
    scale = WIDTH / float(die_x)
    height = int(float(die_y) * scale) + 1
    pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]

    # Paint cells first, macros on top
    for unit, (x0, y0, x1, y1) in sorted(boxes, key=lambda box: box[0] == "macro"):
        colour = COLOURS.get(unit, COLOURS["top"])
        for row in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(int(x0 * scale), min(WIDTH, int(x1 * scale) + 1)):
                line[column] = colour

    raw = b"".join(b"\0" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(picture, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"wrote {picture}, {WIDTH} x {height} pixels, {len(boxes)} boxes")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
