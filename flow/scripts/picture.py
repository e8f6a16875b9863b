# ----------------------------------------------------------------------------
# picture.py : placed cells coloured by unit, as a PNG
# ----------------------------------------------------------------------------

import os
import struct
import zlib

import odb

BACKGROUND = (16, 16, 16)
MACRO = (150, 150, 150)
OTHER = (70, 70, 70)
PIN = (255, 255, 255)

# Units in data-flow order, each with its own colour
UNITS = {
    "u_ingress": (230, 85, 70),
    "u_realign": (240, 170, 60),
    "u_pack": (235, 225, 80),
    "u_drain": (90, 200, 90),
    "u_desc": (70, 160, 230),
    "u_merge": (230, 85, 70),
    "u_hdrstore": (240, 170, 60),
    "u_qmgr": (90, 200, 90),
    "u_hdrout": (70, 160, 230),
    "u_schedif": (160, 110, 230),
    "u_refcnt": (235, 225, 80),
    "u_segalloc": (230, 120, 200),
    "u_release": (110, 220, 220),
    "u_regs": (200, 200, 120),
    "u_clkgen": (255, 255, 255),
    "u_rstgen": (255, 255, 255),
}


def colour_of(inst):
    if inst.getMaster().isBlock():
        return MACRO
    unit = inst.getName().split("/")[0].rstrip("0123456789")
    return UNITS.get(unit, OTHER)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["INPUT"])
    block = db.getChip().getBlock()
    die = block.getDieArea()
    width = int(os.environ["WIDTH"])
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(box, colour, outline=False):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, max(x0, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((box.yMin() - die.yMin()) * scale))
        y1 = min(height - 1, max(y0, int((box.yMax() - die.yMin()) * scale)))
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            if outline and y not in (y0, y1):
                row[3 * x0:3 * x0 + 3] = bytes(colour)
                row[3 * x1:3 * x1 + 3] = bytes(colour)
            else:
                row[3 * x0:3 * x1 + 3] = bytes(colour) * (x1 - x0 + 1)

    # Blocks first, then the cells over them, then the pins
    insts = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
    for inst in insts:
        if inst.isPlaced():
            fill(inst.getBBox(), colour_of(inst), outline=inst.getMaster().isBlock())

    # A placed partition drawn into each of its R0 copies
    if os.environ.get("PARTITION"):
        part_db = odb.dbDatabase.create()
        odb.read_db(part_db, os.environ["PARTITION"])
        part = part_db.getChip().getBlock()
        for copy in block.getInsts():
            if copy.getMaster().getName() != part.getName():
                continue
            x, y = copy.getOrigin()
            for inst in part.getInsts():
                if inst.isPlaced():
                    box = inst.getBBox()
                    fill(odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y),
                         colour_of(inst), outline=inst.getMaster().isBlock())
    pin_size = int(1.5 / scale)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x = (box.xMin() + box.xMax()) // 2
                y = (box.yMin() + box.yMax()) // 2
                fill(odb.Rect(x - pin_size // 2, y - pin_size // 2, x + pin_size // 2, y + pin_size // 2), PIN)

    write_png(os.environ["OUTPUT"], width, height, pixels)


if __name__ == "__main__":
    main()
