#!/usr/bin/env python3
# Power window of the sign-off configuration against the RTL testbench: power_window.py --work DIR

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)
parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--config", default=os.path.join(root, "signoff/host_lookup.toml"))
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=2400, help="seconds for the build and for the run")
arguments = parser.parse_args()
work = os.path.abspath(arguments.work)
config = os.path.abspath(arguments.config)
workload = ["+test=workload", "+verilator+seed+1"]


def fail(text):
    print(f"POWER-WINDOW FAIL: {text}")
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=arguments.timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran past {arguments.timeout} s, see {log}")
    return done.returncode


# window in the configuration
try:
    with open(config, "rb") as file:
        power = tomllib.load(file).get("power", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {config}: {error}")
if power.get("workload", "test=workload").lstrip("+") != "test=workload":
    fail(f"[power] workload is {power['workload']!r}, and this window belongs to test=workload")
expected = {}
for key in ("from_ns", "to_ns"):
    value = power.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"[power] {key} in {config} is {value!r}, not a time in ns")
    expected[key] = value

# build
# The options follow a plain Verilator build of the bench, so the run matches sign-off's.
with open(os.path.join(root, "design.json")) as file:
    design = json.load(file)
bench = design["bench"]
sources = [os.path.join(root, name) for name in design["files"] + bench["files"]]
folders = dict.fromkeys(os.path.dirname(name) for name in sources)
folders.update(dict.fromkeys(os.path.join(root, name) for name in design["inc"] + bench["inc"]))
period = design["clocks"][0]["period_ns"]
obj = os.path.join(work, "obj")
os.makedirs(work, exist_ok=True)
for name in ("build.log", "run.log"):
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))

command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
           "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
           "--Mdir", obj, "--top-module", bench["top"], "-o", "bench", "-j", str(arguments.jobs)]
command += [f"-I{folder}" for folder in folders] + sources + [os.path.join(here, "power_window.sv")]
build_log = os.path.join(work, "build.log")
binary = os.path.join(obj, "bench")
if os.path.exists(binary):
    os.remove(binary)
status = run(command, build_log, work)
if status != 0 or not os.path.exists(binary):
    fail(f"the bench did not build (exit status {status}), see {build_log}")

# run
# The bench reads tests/cases, so it runs from the checkout's root.
run_log = os.path.join(work, "run.log")
status = run([binary] + workload + [f"+period_ns={period}"], run_log, root)
with open(run_log) as file:
    lines = file.read().splitlines()
errors = [line for line in lines if re.match(r"\s*(BENCH FAIL|%Error|%Fatal|\[\d+\] %Fatal)", line)]
if status != 0 or errors or "BENCH PASS" not in lines:
    for line in errors[:5]:
        print(line)
    fail(f"the bench run {' '.join(workload)} did not pass (exit status {status}), see {run_log}")

# compare
seen = {}
for line in lines:
    match = re.fullmatch(r"WINDOW (\w+) (\d+\.\d+)", line.strip())
    if match:
        if match[1] in seen:
            fail(f"WINDOW {match[1]} printed twice, see {run_log}")
        seen[match[1]] = float(match[2])
missing = [key for key in ("loop_start_ns", "from_ns", "to_ns", "loop_end_ns") if key not in seen]
if missing:
    fail(f"no WINDOW line for {', '.join(missing)} in {run_log}")

print(f"{'':14} {'bench ns':>10} {'config ns':>10}")
for key in ("loop_start_ns", "from_ns", "to_ns", "loop_end_ns"):
    configured = f"{expected[key]:10.3f}" if key in expected else f"{'':10}"
    print(f"{key:14} {seen[key]:10.3f} {configured}".rstrip())
wrong = [key for key in expected if round(seen[key] * 1000) != round(expected[key] * 1000)]
if wrong:
    fail(", ".join(f"[power] {key} is {expected[key]} ns and the bench gives {seen[key]:.3f} ns"
                   for key in wrong))
print(f"POWER-WINDOW PASS: [power] from_ns {expected['from_ns']} and to_ns {expected['to_ns']} "
      f"are cycles 200 and 3400 of the full-rate loop of test=workload")
