#!/usr/bin/env python3
"""Clocked and changing cycles of each register group in a window dump of the RTL bench.

usage: register_activity.py VCD TREE TO_NS > groups.tsv
"""

import csv
import re
import statistics
import sys
from collections import defaultdict

TOP = "host_lookup_tb.dut"


def read_dump(path, stop):
    """Value-change lines per signal id up to stop (ps), and each full name's id, leaving out the first dump."""
    ids = {}
    scope = []
    changes = defaultdict(int)
    rises = defaultdict(int)
    start = None
    time = None
    with open(path) as dump:
        for line in dump:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                ids[".".join(scope + [fields[4]])] = fields[3]
            elif line.startswith("#"):
                time = int(line[1:])
                if time > stop:
                    break
                if start is None:
                    start = time
            elif time is None or time == start or not line or line.startswith("$"):
                continue
            elif line[0] in "01xz":
                changes[line[1:]] += 1
                rises[line[1:]] += line[0] == "1"
            elif line[0] in "br":
                changes[line.split()[1]] += 1
    return ids, changes, rises, start


def rtl_name(flop):
    """RTL register of a synthesized flop, u_stash.g_entry[5].key_q for u_stash.g_entry[5].key_q[3]$_DFF_P_."""
    return re.sub(r"(\[\d+\])?\$_\w+_$", "", flop.replace("\\", ""))


# g_entry[0] to g_entry[95] make one group
def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    dump, tree, stop = sys.argv[1], sys.argv[2], round(float(sys.argv[3]) * 1000)
    ids, changes, rises, start = read_dump(dump, stop)
    with open(tree) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if f"{TOP}.core_clk" not in ids:
        raise SystemExit(f"register_activity: {dump} has no {TOP}.core_clk")
    cycles = rises[ids[f"{TOP}.core_clk"]]
    tck_cycles = rises[ids[f"{TOP}.tck"]]
    if not cycles:
        raise SystemExit(f"register_activity: no core_clk edge in {dump} up to {stop / 1000} ns")

    registers = defaultdict(list)
    unmatched = []
    for row in rows:
        if row["kind"] not in ("register", "latch"):
            continue
        name = rtl_name(row["instance"])
        if f"{TOP}.{name}" not in ids:
            unmatched.append(row["instance"])
            continue
        registers[name].append(row)

    groups = defaultdict(lambda: {"flops": 0, "registers": [], "clocked": [], "changed": [], "gates": set()})
    for name, flops in registers.items():
        gates = {row["gate"].replace("\\", "") for row in flops}
        if len(gates) > 1:
            raise SystemExit(f"register_activity: {name} is split over gates {sorted(gates)}")
        gate = gates.pop()
        # Clocked cycles are the rising edges of the register's own clock in the window
        if flops[0]["tree"] == "tck":
            clocked = tck_cycles
        elif gate == "-":
            clocked = cycles
        else:
            clocked = rises[ids[f"{TOP}.{gate.removesuffix('.u_icg')}.gated_clk"]]
        group = groups[fold(name)]
        group["flops"] += len(flops)
        group["registers"].append(name)
        group["clocked"].append(clocked)
        group["changed"].append(changes[ids[f"{TOP}.{name}"]])
        group["gates"].add(fold(gate.removesuffix(".u_icg")) if gate != "-" else "-")

    print(f"# window {start / 1000:.1f} to {stop / 1000:.1f} ns, {cycles} core_clk cycles, {tck_cycles} tck cycles;"
          f" flops without an RTL register: {len(unmatched)}")
    print("\t".join(["group", "registers", "flops", "gate", "clocked", "changed", "changed_max", "clocked_flop_cycles",
                     "idle_flop_cycles"]))
    for name, group in sorted(groups.items(), key=lambda item: -sum(item[1]["clocked"]) * item[1]["flops"]):
        count = len(group["registers"])
        per_register = group["flops"] / count
        clocked = sum(group["clocked"]) * per_register
        changed = sum(group["changed"]) * per_register
        print("\t".join(str(value) for value in [
            name, count, group["flops"], ",".join(sorted(group["gates"])),
            f"{statistics.mean(group['clocked']):.0f}", f"{statistics.mean(group['changed']):.0f}",
            max(group["changed"]), f"{clocked:.0f}", f"{clocked - changed:.0f}"]))


if __name__ == "__main__":
    main()
