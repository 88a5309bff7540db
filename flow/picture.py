# Placement picture of a stage's database as a small PNG: macros, halos, cells by kind and pins

import os
import sys

from openroad import Tech, Design

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import Canvas  # noqa: E402

source, target = sys.argv[-2], sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
canvas = Canvas(block, 4.0)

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


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    canvas.fill(inst.getBBox(), colours["halo"], grow=1.0)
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
    canvas.fill(inst.getBBox(), colours[kind])
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        canvas.fill(pin.getBBox(), colours["pin"], grow=0.4)

canvas.write(target)
