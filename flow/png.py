# A small RGB canvas of a database's die, written as a PNG without any imaging package.
# Shared by flow/picture.py and flow/pictures.py.

import struct
import zlib


class Canvas:
    def __init__(self, block, scale, background=(255, 255, 255)):
        self.micron = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.scale = scale
        self.width = int(die.dx() / self.micron * scale) + 1
        self.height = int(die.dy() / self.micron * scale) + 1
        self.pixels = bytearray(bytes(background) * (self.width * self.height))

    def fill(self, box, colour, grow=0.0):
        micron, scale, width, height = self.micron, self.scale, self.width, self.height
        x0 = max(0, int((box.xMin() / micron - grow) * scale))
        x1 = min(width, int((box.xMax() / micron + grow) * scale) + 1)
        y0 = max(0, int((box.yMin() / micron - grow) * scale))
        y1 = min(height, int((box.yMax() / micron + grow) * scale) + 1)
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            for x in range(x0, x1):
                self.pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    def write(self, target):
        width, height = self.width, self.height
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(target, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n")
            image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            image.write(chunk(b"IEND", b""))
