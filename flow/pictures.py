# Small pictures of the final database, for the run record:
#   units: cells coloured by top-level unit, so that the data flow can be read from the layout
#   clock: the clock network, its buffers and clock gates coloured by level from the clock port
#   spares: the units paled, with the spare groups in black and the logic clusters in dark red
# Usage: openroad -python flow/pictures.py FINAL.odb UNITS.png CLOCK.png SPARES.png
#
# Flat synthesis keeps the unit in the names of registers, macros, clock gates and scan cells only.
# A logic cell without one takes the unit that most of its neighbours on signal nets of up to 16
# pins carry, pass by pass until no cell changes; cells that no pass reaches stay grey. So the
# colour of a logic cell is inferred from its connections, not read from the netlist.

import collections
import os
import sys

from openroad import Tech, Design

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import Canvas as DieCanvas  # noqa: E402

source, units_target, clock_target, spares_target = sys.argv[-4:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Units in the order of the data flow, and their colours
UNITS = {
    "u_frontend": (228, 26, 28),     # request front end: red
    "u_hash": (255, 127, 0),         # hash unit: orange
    "u_arbiter": (230, 200, 30),     # port arbiter: yellow
    "g_bank": (55, 126, 184),        # the eight bucket banks and their SRAMs: blue
    "u_merge": (77, 175, 74),        # merge: green
    "u_engine": (152, 78, 163),      # cuckoo engine: purple
    "u_stash": (166, 86, 40),        # overflow stash: brown
    "u_mbist": (247, 129, 191),      # memory BIST: pink
    "u_tap": (0, 200, 200),          # TAP, its clock mux and resets: cyan
    "u_core_reset": (60, 60, 60),    # core reset synchroniser: dark grey
}
ORDER = list(UNITS)
UNLABELLED = (200, 200, 200)
SRAM_SHADE = (30, 70, 120)
BACKGROUND = (255, 255, 255)


def unit_of(name):
    if is_spare(name):
        return None
    head = name.split(".", 1)[0]
    if head.startswith("g_bank"):
        return "g_bank"
    if head.startswith("u_tap"):
        return "u_tap"
    return head if head in UNITS else None


def is_spare(name):
    return name.startswith(("g_spare", "spare_logic_"))


def Canvas():
    return DieCanvas(block, 3.0, BACKGROUND)


def is_filler(master):
    return master.getName().startswith(("FILLER", "TAPCELL", "DECAP"))


insts = [inst for inst in block.getInsts() if inst.isPlaced() and not is_filler(inst.getMaster())]

# Units: named cells first, then the neighbours' majority
label = {}
for inst in insts:
    unit = unit_of(inst.getName())
    if unit:
        label[inst.getName()] = unit
neighbours = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = [iterm.getInst() for iterm in net.getITerms()]
    if len(members) > 16:
        continue
    names = [inst.getName() for inst in members if not is_filler(inst.getMaster())]
    for name in names:
        neighbours[name].update(other for other in names if other != name)
named = len(label)
passes = 0
while True:
    passes += 1
    found = {}
    for inst in insts:
        name = inst.getName()
        if name in label:
            continue
        votes = collections.Counter(label[other] for other in neighbours[name] if other in label)
        if votes:
            # ties go to the unit earlier in the data flow, so that the picture repeats exactly
            found[name] = max(votes, key=lambda unit: (votes[unit], -ORDER.index(unit)))
    if not found:
        break
    label.update(found)

units = Canvas()
spares = Canvas()
for inst in insts:
    master = inst.getMaster()
    unit = label.get(inst.getName())
    colour = UNITS[unit] if unit else UNLABELLED
    if master.isBlock():
        units.fill(inst.getBBox(), SRAM_SHADE)
        spares.fill(inst.getBBox(), SRAM_SHADE)
        continue
    units.fill(inst.getBBox(), colour)
    spares.fill(inst.getBBox(), tuple(255 - (255 - c) // 3 for c in colour))
units.write(units_target)

# Spares drawn a little larger than they are, so that a group of 2.7 x 0.8 um shows
for inst in insts:
    name = inst.getName()
    if is_spare(name):
        spares.fill(inst.getBBox(), (0, 0, 0) if name.startswith("g_spare") else (150, 0, 30), grow=0.6)
spares.write(spares_target)
counts = collections.Counter(label.get(inst.getName(), "none") for inst in insts)
print(f"units: {named} cells named, {len(label) - named} inferred in {passes} passes, "
      + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))

# Clock network: level of each cell from the clock ports, through every cell that is not a register
# or a macro (buffers, clock gates, the TAP clock mux and its gates)
LEVELS = [(0, 0, 0), (120, 0, 140), (60, 40, 200), (0, 110, 220), (0, 170, 170), (40, 170, 60),
          (170, 190, 0), (240, 150, 0), (230, 60, 20), (150, 0, 30)]
SINK = (215, 215, 215)
MACRO = (150, 160, 190)
level = {}
frontier = []
for bterm in block.getBTerms():
    if bterm.getName() in ("core_clk", "tck"):
        frontier.append((bterm.getNet(), 0))
seen = set()
while frontier:
    net, depth = frontier.pop(0)
    if net is None or net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock() or (master.isSequential() and not master.getName().startswith("ICG")):
            continue
        if inst.getName() in level:
            continue
        outputs = [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
        level[inst.getName()] = depth
        for out in outputs:
            frontier.append((out, depth + 1))

clock = Canvas()
for inst in insts:
    master = inst.getMaster()
    if master.isBlock():
        clock.fill(inst.getBBox(), MACRO)
    elif master.isSequential() and inst.getName() not in level:
        clock.fill(inst.getBBox(), SINK)
for inst in insts:
    if inst.getName() in level:
        clock.fill(inst.getBBox(), LEVELS[min(level[inst.getName()], len(LEVELS) - 1)], grow=0.35)
clock.write(clock_target)
depths = collections.Counter(level.values())
print("clock: cells by level " + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))
