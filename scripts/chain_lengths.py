#!/usr/bin/env python3
# Scan chains of a database against the 2% balance, their structure and the pin map:
# chain_lengths.py ODB PIN_MAP

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_trace  # noqa: E402

source, pin_map = sys.argv[-2], sys.argv[-1]
failures = []
try:
    listed = scan_trace.read_pin_map(pin_map)
except (OSError, ValueError) as error:
    print(f"CHAIN-LENGTHS FAIL: cannot read the pin map: {error}")
    sys.exit(1)
block = scan_trace.read_block(source)
chains = scan_trace.trace_all(block)

branches = {}


def branch(inst):
    name = inst.getName()
    if name not in branches:
        branches[name] = scan_trace.clock_branch(inst)
    return branches[name]


all_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
on_chains = {}
lengths = {}
for chain in chains:
    problems = []
    if chain.error:
        problems.append(chain.error)
    elif chain.end != f"scan_out[{chain.index}]":
        problems.append(f"ends on {chain.end}")
    flops = chain.flops()
    lengths[chain.index] = len(flops)

    for inst in flops:
        if inst.getName() in on_chains:
            problems.append(f"{inst.getName()} is also on chain {on_chains[inst.getName()]}")
        on_chains[inst.getName()] = chain.index

    # falling-edge flops only at the head
    rising_seen = False
    for inst in flops:
        if not scan_trace.falling_edge(inst):
            rising_seen = True
        elif rising_seen:
            problems.append(f"falling-edge flop {inst.getName()} stands behind a rising-edge one")

    # A lockup latch at every change of clock branch and nowhere else, clocked by the branch
    # that the chain leaves. No synchronizer first stage feeds a latch or scan_out.
    elements = chain.elements
    for k, (kind, inst) in enumerate(elements):
        before = elements[k - 1] if k > 0 else None
        after = elements[k + 1] if k + 1 < len(elements) else None
        if kind == "latch":
            if before is None or before[0] != "flop" or after is None or after[0] != "flop":
                problems.append(f"lockup latch {inst.getName()} does not stand between two flops")
                continue
            if branch(inst) != branch(before[1]):
                problems.append(f"lockup latch {inst.getName()} is not clocked by the branch of "
                                f"{before[1].getName()}")
            if branch(after[1]) == branch(before[1]):
                problems.append(f"lockup latch {inst.getName()} sits inside one branch")
            if scan_trace.FIRST_STAGE.search(before[1].getName()):
                problems.append(f"synchronizer first stage {before[1].getName()} feeds a lockup latch")
        elif before is not None and before[0] == "flop" and branch(before[1]) != branch(inst):
            problems.append(f"no lockup latch between {before[1].getName()} and {inst.getName()}")
    if flops and scan_trace.FIRST_STAGE.search(flops[-1].getName()):
        problems.append(f"ends on synchronizer first stage {flops[-1].getName()}")

    # pin map
    row = listed[chain.index]
    falling = 0
    while falling < len(flops) and scan_trace.falling_edge(flops[falling]):
        falling += 1
    found = {"flops": len(flops), "falling": falling, "latches": len(chain.latches()),
             "inverted": chain.inversions % 2 == 1}
    for key, value in found.items():
        if row[key] != value:
            problems.append(f"{key} is {value}, the pin map says {row[key]}")

    status = "FAIL" if problems else "PASS"
    print(f"chain {chain.index:2d} {status}  {len(flops)} flops, {len(chain.latches())} lockup latches, "
          f"scan_out {'inverted' if chain.inversions % 2 else 'true'}")
    for problem in problems:
        print(f"    {problem}")
    failures += problems

# every scan flop on exactly one chain
missing = sorted(all_flops - set(on_chains))
if missing:
    failures.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    print(f"    {failures[-1]}")

# balance
shortest = min(lengths.values())
longest = max(lengths.values())
if shortest == 0 or longest - shortest > 0.02 * longest:
    failures.append(f"lengths {shortest} to {longest} are not within 2%")
    print(f"    {failures[-1]}")
print(f"lengths {shortest} to {longest}, {len(on_chains)} of {len(all_flops)} scan flops on chains")

if failures:
    print(f"CHAIN-LENGTHS FAIL: {len(failures)} problems in {source}")
    sys.exit(1)
print(f"CHAIN-LENGTHS PASS: {source}")
