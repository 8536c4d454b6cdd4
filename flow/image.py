"""Layout picture from the boxes that flow/image.tcl writes."""
import struct
import sys
import zlib

import numpy

boxes_file, png_file = sys.argv[1:3]
scale = 6.0

# unit colours, top-level glue and taps in grey
colours = {
    "u_parser": (230, 159, 0), "u_encoder": (86, 180, 233), "u_store": (0, 158, 115),
    "u_sch": (240, 228, 66), "u_mux": (0, 114, 178), "u_grid": (213, 94, 0),
    "u_readout": (204, 121, 167), "u_fifo": (204, 121, 167), "u_mapper": (204, 121, 167),
}

rows = [line.split() for line in open(boxes_file)]
die = [float(value) for value in rows[0][1:]]
width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour):
    x0, y0, x1, y1 = (int(float(value) * scale) for value in box)
    image[height - max(y1, y0 + 1):height - y0, x0:max(x1, x0 + 1)] = colour


for kind, *box in rows[1:]:
    if kind == "keepout":
        fill(box, (250, 215, 215))
    elif kind == "macro":
        fill(box, (150, 150, 150))
    elif kind == "highlight":
        fill(box, (0, 0, 0))
    else:
        fill(box, colours.get(kind, (200, 200, 200)))
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


raw = b"".join(b"\x00" + row.tobytes() for row in image)
with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
