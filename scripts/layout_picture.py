"""Draws a placed or routed xdc database as a PNG; run with openroad -python."""

import argparse
import struct
import zlib

import odb

UNITS = {
    "u_ingress": (70, 110, 210),
    "u_classify": (70, 110, 210),
    "u_config": (70, 110, 210),
    "u_context": (70, 110, 210),
    "u_dispatch": (40, 160, 220),
    "g_engine": (235, 140, 40),
    "u_payload_queue": (60, 170, 90),
    "u_collect": (60, 170, 90),
    "u_align": (60, 170, 90),
    "u_coalesce": (150, 80, 190),
    "u_out_fifo": (200, 60, 120),
}
LOGIC = (205, 205, 205)
MACRO = (90, 90, 90)
NOTCH = (40, 40, 40)
BACKGROUND = (255, 255, 255)


def unit_colour(name):
    name = name.lstrip("\\")
    for prefix, colour in UNITS.items():
        if name.startswith(prefix):
            return colour
    return None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    scale = dbu * args.um_per_pixel
    die = block.getDieArea()
    width = int(die.dx() / scale) + 1
    height = int(die.dy() / scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(rect, colour):
        x0 = max(0, int((rect.xMin() - die.xMin()) / scale))
        x1 = min(width, max(x0 + 1, int((rect.xMax() - die.xMin()) / scale)))
        y0 = max(0, int((rect.yMin() - die.yMin()) / scale))
        y1 = min(height, max(y0 + 1, int((rect.yMax() - die.yMin()) / scale)))
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            pixels[(row + x0) * 3:(row + x1) * 3] = bytes(colour) * (x1 - x0)

    # Notch, from the hard placement blockage
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            fill(blockage.getBBox(), NOTCH)

    # Combinational cells first, then registers coloured by unit, then macros
    registers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        colour = unit_colour(inst.getName()) if master.isSequential() else None
        if colour is None:
            fill(inst.getBBox(), LOGIC)
        else:
            registers.append((inst, colour))
    for inst, colour in registers:
        fill(inst.getBBox(), colour)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)

    write_png(args.picture, width, height, pixels)
    print(f"{args.picture}: {width} x {height} pixels, {args.um_per_pixel} um a pixel")


if __name__ == "__main__":
    main()
