#!/usr/bin/env python3
"""Clock-network power, wire and capacitance by origin, level and class, as RST tables.

usage: clock_power_table.py TREE INSTANCES [--nets NETS] [--registers REGISTERS] [--activity ACTIVITY]
"""

import argparse
import csv
import re
import statistics
from collections import Counter, defaultdict

LAYERS = [f"M{index}" for index in range(1, 8)]
TREE_KINDS = ("buffer", "port_buffer", "gate", "logic")
ORIGINS = [
    (r"^clkbuf_0_", "CTS: root of each net"),
    (r"^clkbuf_\d+_\d+_\d+_", "CTS: branch"),
    (r"^clkbuf_\d+_\d+__f_", "CTS: last level"),
    (r"^clkbuf_leaf_", "CTS: gate clusters"),
    (r"^clkbuf_regs_", "CTS: register-net feed"),
    (r"^delaybuf_", "CTS: latency balancing"),
    (r"^clkload", "CTS: dummy load"),
    (r"^clock_input_buffer", "flow: core_clk port buffer"),
    (r"^clock_split_buffer_", "flow: leaf split"),
    (r"^sram_clock_", "flow: SRAM branch"),
    (r"^tap_clock_pad", "flow: TAP leg pad"),
]
CLASSES = [
    "root and trunk",
    "ungated tree above the gates",
    "clock gates (ICG)",
    "gated branches",
    "leaf buffers, ungated",
    "leaf buffers, gated",
    "SRAM branch",
    "TAP tree (tck)",
]


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def origin(row):
    for pattern, label in ORIGINS:
        if re.match(pattern, row["instance"]):
            return label
    if row["kind"] == "port_buffer":
        return f"{row['tree']} port buffer"
    if row["kind"] == "gate":
        return "clock gates"
    return f"{row['kind']} ({row['master'].split('_')[0]})"


def classify(rows):
    loads = defaultdict(Counter)
    for row in rows:
        loads[row["parent"]][row["kind"]] += 1
    classes = {}
    for row in rows:
        name = row["instance"]
        below = loads[name]
        if row["kind"] not in TREE_KINDS:
            continue
        if row["tree"] == "tck" or row["kind"] == "logic":
            classes[name] = "TAP tree (tck)"
        elif name.startswith("sram_clock_"):
            classes[name] = "SRAM branch"
        elif row["kind"] == "gate":
            classes[name] = "clock gates (ICG)"
        elif below["register"] + below["latch"] and not below["buffer"] + below["gate"]:
            classes[name] = "leaf buffers, gated" if row["gate"] != "-" else "leaf buffers, ungated"
        elif row["gate"] != "-":
            classes[name] = "gated branches"
        elif re.match(r"^(clkbuf_leaf_|delaybuf_)", name):
            classes[name] = "ungated tree above the gates"
        else:
            classes[name] = "root and trunk"
    return classes


def table(header, body):
    cells = [header] + [[str(value) for value in line] for line in body]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="clock_tree_table.py output")
    parser.add_argument("instances", help="per-instance power, sign-off's power/instances.tsv or a window's")
    parser.add_argument("--nets", help="clock_pin_power.tcl's _nets.tsv")
    parser.add_argument("--registers", help="clock_pin_power.tcl's _registers.tsv")
    parser.add_argument("--activity", help="the pin activity of INSTANCES, sign-off's activity.tcl")
    args = parser.parse_args()

    rows = read_tsv(args.tree)
    power = {row["instance"]: row for row in read_tsv(args.instances)}
    missing = [row["instance"] for row in rows if plain(row["instance"]) not in power]
    if missing:
        raise SystemExit(f"clock_power_table: {len(missing)} cells of the tree have no power, first {missing[0]}")

    def watts(row, column):
        return float(power[plain(row["instance"])][column])

    tree = [row for row in rows if row["kind"] in TREE_KINDS]
    classes = classify(rows)
    clock_total = sum(watts(row, "total_w") for row in tree)

    # origin and master
    masters = sorted({row["master"].split("_")[0] for row in tree if row["kind"] != "logic"},
                     key=lambda name: -float(re.search(r"x(\d+)", name).group(1)))
    counts = defaultdict(Counter)
    totals = defaultdict(float)
    for row in tree:
        if row["kind"] != "logic":
            counts[origin(row)][row["master"].split("_")[0]] += 1
            totals[origin(row)] += watts(row, "total_w")
    body = [[label] + [counts[label][master] or "" for master in masters] + [sum(counts[label].values()),
                                                                             mw(totals[label])]
            for label in sorted(counts, key=lambda label: -sum(counts[label].values()))]
    print(table(["origin (name)"] + masters + ["cells", "total mW"], body))

    # level
    by_level = defaultdict(list)
    for row in tree:
        if row["tree"] == "core_clk" and row["kind"] != "logic":
            by_level[int(row["level"])].append(row)
    body = []
    for level in sorted(by_level):
        group = by_level[level]
        fanouts = [int(row["fanout"]) for row in group]
        gated = sum(1 for row in group if row["gate"] != "-")
        kinds = Counter(row["kind"] for row in group)
        body.append([level, kinds["buffer"] + kinds["port_buffer"], kinds["gate"], len(group) - gated, gated,
                     f"{statistics.mean(fanouts):.1f}", min(fanouts), max(fanouts),
                     mw(sum(watts(row, "internal_w") for row in group)),
                     mw(sum(watts(row, "switching_w") for row in group)),
                     mw(sum(watts(row, "leakage_w") for row in group))])
    print(table(["level", "buffers", "ICGs", "ungated", "gated", "fanout", "min", "max",
                 "internal mW", "switching mW", "leakage mW"], body))

    # class
    body = []
    for label in CLASSES:
        group = [row for row in tree if classes[row["instance"]] == label]
        total = sum(watts(row, "total_w") for row in group)
        body.append([label, len(group), mw(sum(watts(row, "internal_w") for row in group)),
                     mw(sum(watts(row, "switching_w") for row in group)),
                     mw(sum(watts(row, "leakage_w") for row in group)), mw(total),
                     f"{100 * total / clock_total:.1f}"])
    body.append(["clock network", len(tree), mw(sum(watts(row, "internal_w") for row in tree)),
                 mw(sum(watts(row, "switching_w") for row in tree)),
                 mw(sum(watts(row, "leakage_w") for row in tree)), mw(clock_total), "100.0"])
    if args.registers:
        registers = read_tsv(args.registers)
        clock_pins = sum(float(row["clock_pin_internal_w"]) for row in registers)
        sequential = sum(float(power[row["instance"]]["total_w"]) for row in registers)
        body.append(["register clock pins", len(registers), mw(clock_pins), "", "", mw(clock_pins), ""])
        body.append(["registers, all pins", len(registers), "", "", "", mw(sequential), ""])
    print(table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of clock"], body))
    if args.registers:
        energy = defaultdict(list)
        for row in registers:
            if float(row["clock_density"]):
                energy[row["cell"]].append(float(row["clock_pin_internal_w"]) / (float(row["clock_density"]) / 2) * 1e15)
        body = [[cell, len(values), f"{statistics.mean(values):.2f}"]
                for cell, values in sorted(energy.items(), key=lambda item: -len(item[1]))]
        print(table(["register", "clocked", "clock pin fJ per cycle"], body))

    # wire and capacitance of the nets that each class drives
    caps = {row["net"]: row for row in read_tsv(args.nets)} if args.nets else {}
    wire = defaultdict(lambda: defaultdict(float))
    for row in tree:
        if row["net"] == "-":
            continue
        label = classes[row["instance"]]
        for layer in LAYERS:
            wire[label][layer] += float(row[layer])
        if caps:
            wire[label]["pin"] += float(caps[plain(row["net"])]["pin_cap_ff"])
            wire[label]["wire"] += float(caps[plain(row["net"])]["wire_cap_ff"])
    body = []
    for label in CLASSES + ["clock network"]:
        values = wire[label] if label != "clock network" else {
            key: sum(wire[name][key] for name in CLASSES) for key in LAYERS + ["pin", "wire"]}
        line = [label] + [f"{values[layer]:.0f}" for layer in LAYERS]
        line.append(f"{sum(values[layer] for layer in LAYERS):.0f}")
        if caps:
            line += [f"{values['pin']:.0f}", f"{values['wire']:.0f}"]
        body.append(line)
    header = ["driver class"] + [f"{layer} um" for layer in LAYERS] + ["total um"]
    if caps:
        header += ["pin fF", "wire fF"]
    print(table(header, body))

    # leaf nets
    body = []
    for label in ("leaf buffers, ungated", "leaf buffers, gated"):
        leaves = [row for row in tree if classes[row["instance"]] == label]
        lengths = sorted(sum(float(row[layer]) for layer in LAYERS) for row in leaves)
        fanouts = [int(row["fanout"]) for row in leaves]
        deciles = statistics.quantiles(lengths, n=10)
        line = [label, len(leaves), f"{statistics.mean(fanouts):.1f}", f"{lengths[0]:.0f}", f"{deciles[0]:.0f}",
                f"{statistics.median(lengths):.0f}", f"{deciles[-1]:.0f}", f"{lengths[-1]:.0f}"]
        if caps:
            pins = [float(caps[plain(row["net"])]["pin_cap_ff"]) for row in leaves]
            wires = [float(caps[plain(row["net"])]["wire_cap_ff"]) for row in leaves]
            line += [f"{statistics.mean(pins):.1f}", f"{statistics.mean(wires):.1f}"]
        body.append(line)
    header = ["leaf nets", "nets", "fanout", "min um", "10% um", "median um", "90% um", "max um"]
    if caps:
        header += ["pin fF", "wire fF"]
    print(table(header, body))

    # energy per clock cycle of each buffer size, as leaf and above the leaves
    if args.activity:
        density = {}
        with open(args.activity) as handle:
            for line in handle:
                match = re.match(r'^set "::so::activity\((.*)\.(A|CLK)\)" \{(\S+) \S+\}$', line)
                if match:
                    density[match.group(1).replace("\\", "")] = float(match.group(3))
        energy = defaultdict(lambda: defaultdict(list))
        for row in tree:
            name = plain(row["instance"])
            if row["kind"] not in ("buffer", "port_buffer", "gate") or not density.get(name):
                continue
            cycles = density[name] / 2
            role = "leaf" if classes[row["instance"]].startswith("leaf") else "above"
            values = energy[(row["master"].split("_")[0] + "_" + row["master"].rsplit("_", 1)[1], role)]
            values["internal"].append(watts(row, "internal_w") / cycles * 1e15)
            values["switching"].append(watts(row, "switching_w") / cycles * 1e15)
            values["fanout"].append(int(row["fanout"]))
            if caps:
                net = caps[plain(row["net"])]
                values["load"].append(float(net["pin_cap_ff"]) + float(net["wire_cap_ff"]))
        body = []
        for (master, role), values in sorted(energy.items()):
            line = [master, role, len(values["internal"]), f"{statistics.mean(values['fanout']):.1f}"]
            if caps:
                line.append(f"{statistics.mean(values['load']):.1f}")
            line += [f"{statistics.mean(values['internal']):.1f}", f"{statistics.mean(values['switching']):.1f}"]
            body.append(line)
        header = ["cell", "role", "cells", "fanout"] + (["load fF"] if caps else []) + ["internal fJ", "switching fJ"]
        print(table(header, body))

    # standard-cell leakage by flavour
    leakage = defaultdict(float)
    for name, row in power.items():
        cell = row["cell"]
        if cell.startswith("fakeram"):
            continue
        flavour = cell.rsplit("_", 1)[-1] if "_ASAP7_" in cell else "other"
        leakage[flavour] += float(row["leakage_w"])
        leakage["all"] += float(row["leakage_w"])
    clock_leakage = sum(watts(row, "leakage_w") for row in tree)
    body = [[flavour, mw(leakage[flavour])] for flavour in ("SL", "L", "R", "other") if leakage[flavour]]
    body += [["clock network", mw(clock_leakage)], ["standard cells", mw(leakage["all"])]]
    print(table(["leakage", "mW"], body))


if __name__ == "__main__":
    main()
