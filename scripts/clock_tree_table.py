#!/usr/bin/env python3
# Every cell of the clock network of a database, one row each:
# openroad -no_init -no_splash -python -exit scripts/clock_tree_table.py ODB OUT.tsv

import re
import sys

from openroad import Design, Tech
import odb

LAYERS = [f"M{index}" for index in range(1, 8)]
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def kind_of(inst, port_buffers):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if inst.getName() in port_buffers:
        return "port_buffer"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith("DLL"):
        return "latch"
    if re.match(r"^(DFF|SDF|DHL|DLH)", name):
        return "register"
    if PASS_THROUGH.match(name):
        return "buffer"
    return "logic"


def wire_by_layer(net):
    lengths = dict.fromkeys(LAYERS, 0)
    wire = net.getWire()
    if wire is None:
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            layer = decoder.getLayer().getName()
            if previous is not None and layer in lengths:
                lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return lengths


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net is not None else []


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


source, destination = sys.argv[-2], sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
microns = block.getDbUnitsPerMicron()

port_buffers = set()
for port in ("core_clk", "tck"):
    for iterm in loads(block.findBTerm(port).getNet()):
        port_buffers.add(iterm.getInst().getName())

# Walk tck first, so that the TAP clock mux and the TAP tree count as tck's (test_mode is low in func)
rows = {}
for tree in ("tck", "core_clk"):
    queue = [(block.findBTerm(tree).getNet(), None, -1, "-")]
    while queue:
        net, parent, level, gate = queue.pop(0)
        for iterm in loads(net):
            inst = iterm.getInst()
            name = inst.getName()
            if name in rows:
                continue
            kind = kind_of(inst, port_buffers)
            x, y = inst.getLocation()
            row = {"instance": name, "master": inst.getMaster().getName(), "kind": kind, "tree": tree,
                   "level": level + 1, "parent": parent or "port", "gate": gate, "fanout": 0, "net": "-",
                   "x_um": x / microns, "y_um": y / microns}
            row.update(dict.fromkeys(LAYERS, 0))
            rows[name] = row
            if kind in ("buffer", "port_buffer", "gate", "logic"):
                below = name if kind == "gate" else gate
                for out in outputs(inst):
                    row["net"] = out.getName()
                    row["fanout"] += len(loads(out))
                    for layer, length in wire_by_layer(out).items():
                        row[layer] += length / microns
                    queue.append((out, name, level + 1, below))

columns = ["instance", "master", "kind", "tree", "level", "parent", "gate", "fanout", "net", "x_um", "y_um"] + LAYERS
with open(destination, "w") as table:
    table.write("\t".join(columns) + "\n")
    for row in rows.values():
        table.write("\t".join(f"{row[column]:.3f}" if isinstance(row[column], float) else str(row[column])
                              for column in columns) + "\n")
print(f"clock network of {source}: {len(rows)} cells written to {destination}")
