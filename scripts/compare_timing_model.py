#!/usr/bin/env python3
# Port slacks of the timing model against flat timing, by port group: compare_timing_model.py DIR
#
# To see it fail, give one arc of the slow model 10% more delay in a scratch folder:
#   mkdir -p build/checks/wrong_arc
#   cp build/flow/host_lookup.lef build/flow/host_lookup_fast.lib build/checks/wrong_arc/
#   python3 scripts/scale_liberty_arc.py build/flow/host_lookup_slow.lib res_valid 1.1 \
#       build/checks/wrong_arc/host_lookup_slow.lib
#   make check-model MODEL_VIEWS=build/checks/wrong_arc MODEL_CHECK=build/checks/wrong_arc/run

import os
import re
import sys

CORNERS = ("slow", "fast")
VIEWS = ("flat", "model")

# Request bits 59 to 52 are reserved and unread, and result bits 29 and 28 are tied to zero, so
# neither view has a path through them.
GROUPS = {
    "request": ("in", ["req_valid"] + [f"req_data[{bit}]" for bit in range(64) if not 52 <= bit <= 59]),
    "result": ("out", ["req_ready", "res_valid"] + [f"res_data[{bit}]" for bit in range(32) if bit not in (28, 29)]),
    "tap in": ("in", ["tms", "tdi"]),
    "tap out": ("out", ["tdo", "tdo_en"]),
}

# Tolerances in ps. Inputs keep separate setup and hold arcs and agree within 2 ps. At outputs the
# model was written with an ideal slew at the clock pin, which the parent's driver does not give,
# and that is worth up to 6 ps of setup at SS. The model also has one clock-to-output arc, from
# the late analysis, so output hold reads up to 19 ps better than the early analysis of the same
# path. A wrong output arc moves setup and hold alike, so the setup bound catches it.
TOLERANCE = {("in", "setup"): 5.0, ("in", "hold"): 5.0, ("out", "setup"): 10.0, ("out", "hold"): 25.0}

# The parser's own setup margin at the request inputs, flat at SS, ps: a release keeps at least
# release 1.1's (73.25 ps on req_data[63] in run rel-1.1).
FLOOR = {("slow", "request", "setup"): 73.25}

HEADER = re.compile(r"^# (flat|model) (slow|fast), slack in ps, - where unconstrained$")
MEAN = re.compile(r"^mean (core_clk|tck) (-?\d+\.\d+)$")
PORT = re.compile(r"^port (\S+) (-?\d+\.\d+|-) (-?\d+\.\d+|-)$")


def read(path):
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path}: no header line")
    means, slacks = {}, {}
    for number, line in enumerate(lines[1:], start=2):
        mean = MEAN.match(line)
        port = PORT.match(line)
        if mean:
            means[mean.group(1)] = float(mean.group(2))
        elif port:
            slacks[port.group(1)] = tuple(None if value == "-" else float(value) for value in port.group(2, 3))
        else:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
    if sorted(means) != ["core_clk", "tck"]:
        raise ValueError(f"{path}: mean arrivals of core_clk and tck missing")
    return means, slacks


if len(sys.argv) != 2:
    sys.exit("usage: compare_timing_model.py DIR")
folder = sys.argv[1]
failures = []
results = {}
for corner in CORNERS:
    for view in VIEWS:
        path = os.path.join(folder, f"{view}_{corner}.txt")
        try:
            results[view, corner] = read(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
if failures:
    for failure in failures:
        print(f"    {failure}")
    print(f"CHECK-MODEL FAIL: {len(failures)} slack tables missing or unreadable in {folder}")
    sys.exit(1)

print(f"{'corner':6}  {'group':8}  {'check':5}  {'flat':>9}  {'model':>9}  {'worst diff':>10}  {'at port':14}  {'limit':>5}")
for corner in CORNERS:
    flat_means, flat = results["flat", corner]
    model_means, model = results["model", corner]
    if flat_means != model_means:
        failures.append(f"{corner}: mean arrivals differ between the runs ({flat_means}, {model_means})")
    for group, (direction, ports) in GROUPS.items():
        for index, check in enumerate(("setup", "hold")):
            limit = TOLERANCE[direction, check]
            rows = []
            for port in ports:
                pair = [view.get(port, (None, None))[index] for view in (flat, model)]
                if None in pair:
                    failures.append(f"{corner} {check}: {port} has no slack in the "
                                    f"{' and '.join(name for name, value in zip(VIEWS, pair) if value is None)} run")
                    continue
                rows.append((port, *pair, pair[1] - pair[0]))
            if not rows:
                continue
            worst_flat = min(row[1] for row in rows)
            worst_model = min(row[2] for row in rows)
            floor = FLOOR.get((corner, group, check))
            if floor is not None and worst_flat < floor:
                failures.append(f"{corner} {group} {check}: flat worst {worst_flat:.2f} ps, less than the "
                                f"{floor} ps that the parent keeps")
            port, _, _, difference = max(rows, key=lambda row: abs(row[3]))
            status = "FAIL" if abs(difference) > limit else "ok"
            print(f"{corner:6}  {group:8}  {check:5}  {worst_flat:9.2f}  {worst_model:9.2f}  {difference:+10.2f}  "
                  f"{port:14}  {limit:5.1f}  {status}")
            if status == "FAIL":
                failures.append(f"{corner} {group} {check}: model differs from flat by {difference:+.2f} ps at "
                                f"{port}, more than {limit} ps")

for failure in failures:
    print(f"    {failure}")
if failures:
    print(f"CHECK-MODEL FAIL: {len(failures)} problems in {folder}")
    sys.exit(1)
print(f"CHECK-MODEL PASS: {folder}")
