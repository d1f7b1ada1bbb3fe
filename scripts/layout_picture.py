"""Draws a placed or routed database as a small PNG: macros grey, blockages pale, each
standard cell a dot coloured by its top-level unit.

    openroad -exit -no_init -python scripts/layout_picture.py DATABASE.odb PICTURE.png [UM_PER_PIXEL]
"""

import re
import struct
import sys
import zlib

import odb

UNIT_COLOURS = {
    "u_lms": (214, 39, 40),
    "u_est": (255, 127, 14),
    "u_fir": (31, 119, 180),
    "u_irc": (44, 160, 44),
    "u_cic_i": (148, 103, 189),
    "u_cic_q": (148, 103, 189),
    "u_ofifo": (227, 119, 194),
    "u_cmd": (140, 86, 75),
    "u_ahb": (23, 190, 207),
    "u_regs": (23, 190, 207),
    "u_pmc": (188, 189, 34),
}
OTHER = (90, 90, 90)
MACRO = (200, 200, 200)
MACRO_EDGE = (60, 60, 60)
BLOCKAGE = (235, 235, 200)


def main(database, picture, um_per_pixel):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() * um_per_pixel
    die = block.getDieArea()
    width = int(die.dx() / scale) + 1
    height = int(die.dy() / scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[height - 1 - y][x] = colour

    def fill(box, colour, edge=None):
        x0, x1 = int(box.xMin() / scale), int(box.xMax() / scale)
        y0, y1 = int(box.yMin() / scale), int(box.yMax() / scale)
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                on_edge = x in (x0, x1) or y in (y0, y1)
                paint(x, y, edge if edge and on_edge else colour)

    for blockage in block.getBlockages():
        fill(blockage.getBBox(), BLOCKAGE)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO, MACRO_EDGE)
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
            continue
        unit = re.split(r"[/.]", inst.getName())[0]
        box = inst.getBBox()
        paint(int((box.xMin() + box.xMax()) / 2 / scale), int((box.yMin() + box.yMax()) / 2 / scale),
              UNIT_COLOURS.get(unit, OTHER))

    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(picture, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
    print(f"{picture}: {width} x {height} pixels")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]) if len(sys.argv) == 4 else 2.0)
