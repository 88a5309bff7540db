# Placement picture of a stage's database as a small PNG: macros, halos, cells by kind and pins

import os
import struct
import sys
import zlib

import odb
from openroad import Tech, Design

source, target = sys.argv[-2], sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
scale = 4.0
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / micron * scale) + 1
height = int(die.dy() / micron * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

colours = {
    "macro": (90, 110, 160),
    "halo": (200, 210, 235),
    "flop": (214, 96, 77),
    "gate": (120, 170, 120),
    "clock": (230, 170, 40),
    "buffer": (150, 150, 150),
    "tap": (220, 220, 220),
    "pin": (0, 0, 0),
}


def fill(box, colour, grow=0.0):
    x0 = max(0, int((box.xMin() / micron - grow) * scale))
    x1 = min(width, int((box.xMax() / micron + grow) * scale) + 1)
    y0 = max(0, int((box.yMin() / micron - grow) * scale))
    y1 = min(height, int((box.yMax() / micron + grow) * scale) + 1)
    for y in range(y0, y1):
        row = (height - 1 - y) * width
        for x in range(x0, x1):
            pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    fill(inst.getBBox(), colours["halo"], grow=1.0)
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        kind = "macro"
    elif name.startswith(("SDF", "DFF", "DLL")):
        kind = "flop"
    elif name.startswith("ICG"):
        kind = "clock"
    elif name.startswith(("BUF", "INV")):
        kind = "buffer"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "gate"
    fill(inst.getBBox(), colours[kind])
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        fill(pin.getBBox(), colours["pin"], grow=0.4)

rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(target, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    image.write(chunk(b"IEND", b""))
