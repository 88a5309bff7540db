#!/usr/bin/env python3
# Proves RTL mutants equivalent to the design at its ports, in operation: mutant_proof.py --work DIR

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)
parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--table", default=os.path.join(root, "tests/formal/survivors.json"))
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each proof")
parser.add_argument("names", nargs="*", help="entries of the table, default all")
arguments = parser.parse_args()
work = os.path.abspath(arguments.work)
wrapper = os.path.join(root, "tests/formal/host_lookup_operation.sv")


class ProofError(Exception):
    pass


def run(command, log, cwd, timeout=None):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ProofError(f"{command[0]} ran past {timeout} s, see {log}")
    if done.returncode != 0:
        raise ProofError(f"{command[0]} exit status {done.returncode}, see {log}")


def slang(top, files):
    return (f"read_slang --top {top} --single-unit --keep-hierarchy --ignore-assertions "
            f"--blackboxed-module fakeram_256x64 {' '.join(files)}")


# A literal name as a Yosys selection pattern. A closing bracket outside a class is literal.
def pattern(name):
    return re.sub(r"([\[*?])", r"[\1]", name)


# Each side is the design flattened, with the instances that a cut leaves out and the macros as
# boxes. A box's outputs become inputs that both sides share, and its inputs become outputs that
# must agree like the design's own ports. With a box for the macros, the proof holds for any
# macro contents. With a cut, it holds for any behaviour of the rest of the design.
def side(name, boxes, exposed):
    box_cells = " ".join(f"t:{pattern(box)}" for box in ["fakeram_256x64"] + boxes)
    script = ["hierarchy -check -top host_lookup_operation"]
    if boxes:
        script += [f"blackbox {' '.join(pattern(box) for box in boxes)}",
                   "hierarchy -check -top host_lookup_operation"]
    return script + [
        "proc",
        "flatten",
        f"select -module host_lookup_operation {box_cells}",
        "expose -evert",
        "select -clear",
    ] + exposed + [
        "opt_clean",
        "setundef -zero -init",
        f"write_rtlil {name}.il",
        f"rename host_lookup_operation {name}",
        f"design -stash {name}",
    ]


# Modules of the instances below dut that a cut leaves out. read_slang gives every instance a
# module of its own, named after its type and its path.
def cut_boxes(entry, design, folder):
    if not entry.get("cut"):
        return []
    dut_module = "host_lookup$host_lookup_operation.dut"
    with open(os.path.join(folder, "cut.ys"), "w") as out:
        out.write(f"{slang('host_lookup_operation', design)}\n"
                  f"tee -q -o modules.txt ls\n"
                  f"tee -q -o children.txt select -list {pattern(dut_module)}/c:*\n"
                  f"tee -q -o outputs.txt select -list */o:*\n")
    run(["yosys", "-q", "-l", "cut.log", "-s", "cut.ys"], os.path.join(folder, "cut.out"), folder,
        600)
    with open(os.path.join(folder, "modules.txt")) as text:
        modules = [line.strip() for line in text if "$host_lookup_operation.dut." in line]
    with open(os.path.join(folder, "children.txt")) as text:
        children = [line.strip().split("/", 1)[1] for line in text if "/" in line]
    instances = {}
    for child in children:
        found = [module for module in modules
                 if module.endswith(f"$host_lookup_operation.dut.{child}")]
        if len(found) == 1:
            instances[child] = found[0]
    if entry["instance"] not in entry["cut"]:
        raise ProofError(f"the cut leaves out {entry['instance']}, which holds the mutant")
    for kept in entry["cut"]:
        if kept not in instances:
            raise ProofError(f"the cut names {kept}, which is no instance in host_lookup")
    if len(instances) < 10:
        raise ProofError(f"only {len(instances)} instances found in host_lookup, see cut.log")
    return [module for child, module in instances.items() if child not in entry["cut"]]


def prove(entry, rtl_files):
    name = entry["name"]
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    for stale in ("miter.il", "gold.il", "result.txt"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    # mutant source: the one change, in a copy of the module under its own name
    source_path = os.path.join(root, entry["file"])
    if not os.path.isfile(source_path):
        raise ProofError(f"{entry['file']} is missing")
    with open(source_path) as text:
        source = text.read()
    if source.count(entry["text"]) != 1:
        raise ProofError(f"the text to change is found {source.count(entry['text'])} times in "
                         f"{entry['file']}, expected once")
    declaration = re.compile(rf"^module\s+{re.escape(entry['module'])}\b", re.M)
    if len(declaration.findall(source)) != 1:
        raise ProofError(f"module {entry['module']} is not declared once in {entry['file']}")
    mutant_module = entry["module"] + "_mutant"
    mutated = declaration.sub(f"module {mutant_module}", source.replace(entry["text"],
                                                                       entry["change"]))
    mutant_file = os.path.join(folder, os.path.basename(entry["file"]))
    with open(mutant_file, "w") as out:
        out.write(mutated)

    # The change must reach the logic: matching the registers of the module and of its mutant by
    # name, some next state must differ. Clock gates stay boxes here, since equiv_simple takes no
    # latch.
    others = [path for path in rtl_files if path != source_path] + [wrapper]
    with open(os.path.join(folder, "change.ys"), "w") as out:
        out.write("\n".join([
            slang(entry["module"], rtl_files + [wrapper]) + " --blackboxed-module clock_gate",
            slang(mutant_module, others + [mutant_file]) + " --blackboxed-module clock_gate",
            "proc",
            f"flatten {entry['module']} {mutant_module}",
            f"equiv_make {entry['module']} {mutant_module} change",
            "equiv_simple",
            "tee -o change.txt equiv_status",
        ]) + "\n")
    run(["yosys", "-q", "-l", "change.log", "-s", "change.ys"],
        os.path.join(folder, "change.out"), folder, 1800)
    with open(os.path.join(folder, "change.txt")) as text:
        status = text.read()
    unproven = re.search(r"Found a total of (\d+) unproven", status)
    if not unproven:
        if "Equivalence successfully proven" in status:
            raise ProofError("the change leaves the module as it was")
        raise ProofError(f"no equiv_status result in {folder}/change.txt")

    # The instance's own module is swapped for the mutant, so that its other instances keep the
    # original. read_slang gives every instance a module of its own.
    instance_module = f"{entry['module']}$host_lookup_operation.dut.{entry['instance']}"
    design = rtl_files + [wrapper]
    boxes = cut_boxes(entry, design, folder)
    lemmas = entry.get("lemmas", [])
    for lemma in lemmas:
        if lemma.get("rule") not in RULES:
            raise ProofError(f"lemma on {lemma.get('wire')}: rule is not one of {', '.join(RULES)}")
    exposed = [f"expose host_lookup_operation/w:{pattern(lemma['wire'])}" for lemma in lemmas]

    # With masked registers the proof is by induction, on an invariant that every register pair
    # agrees but the masked ones, which must agree only while their valid bits are set.
    masked = entry.get("masked", [])
    if isinstance(masked, dict):
        masked = [masked]
    if masked:
        registers = " ".join(f"host_lookup_operation/w:{pattern(pair['register'])}" for pair in masked)
        valids = " ".join(f"host_lookup_operation/w:{pattern(pair['valid'])}" for pair in masked)
        exposed += [f"expose -dff host_lookup_operation/w:* {registers} %d",
                    f"expose {registers} {valids}"]
    script = [slang("host_lookup_operation", design)] + side("gold", boxes, exposed)
    script += [
        slang("host_lookup_operation", design),
        slang(mutant_module, others + [mutant_file]),
        f"rename {instance_module} replaced_instance",
        f"tee -o ports.txt select -list replaced_instance/i:* {mutant_module}/i:* "
        f"replaced_instance/o:* {mutant_module}/o:*",
        "delete replaced_instance",
        f"rename {mutant_module} {instance_module}",
    ] + side("gate", boxes, exposed)
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_outputs "
        f"{'-make_outcmp' if masked else '-make_assert'} gold gate miter",
        "hierarchy -top miter",
        "opt_clean",
        "setundef -zero -init",
        "write_rtlil miter.il",
    ]
    with open(os.path.join(folder, "miter.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], os.path.join(folder, "yosys.out"),
        folder, 1800)

    # the mutant must have the ports of the module it stands in for
    with open(os.path.join(folder, "ports.txt")) as text:
        listed = [line.strip().split("/", 1) for line in text if "/" in line]
    original_ports = sorted(port for module, port in listed if module == "replaced_instance")
    mutant_ports = sorted(port for module, port in listed if module == mutant_module)
    if not original_ports or original_ports != mutant_ports:
        raise ProofError(f"{mutant_module} does not have the ports of {entry['instance']}")
    with open(os.path.join(folder, "miter.log")) as text:
        log = text.read()
    if "Resizing cell port" in log:
        raise ProofError(f"{mutant_module} has other port widths than {entry['instance']}")
    if "did not match any" in log:
        raise ProofError(f"a selection matched nothing, see {folder}/miter.log")

    # the outputs of every box of the cut are inputs now, and those of a kept instance are not
    with open(os.path.join(folder, "miter.il")) as text:
        ports = re.findall(r"^\s*wire .*\binput \d+ \\(\S+)", text.read(), re.M)
    # A box without outputs (a spare group) leaves nothing behind to check.
    driving = set()
    if boxes:
        with open(os.path.join(folder, "outputs.txt")) as text:
            driving = {line.strip().split("/", 1)[0] for line in text if "/" in line}
        if not any(box in driving for box in boxes):
            raise ProofError(f"no box of the cut has an output in {folder}/outputs.txt")
    for box in boxes:
        path = box.split("$host_lookup_operation.", 1)[1]
        if box not in driving:
            continue
        if not any(port.startswith(f"in_{path}.") for port in ports):
            raise ProofError(f"{path} was not taken out of the design")
    for kept in entry.get("cut", []):
        if any(port.startswith(f"in_dut.{kept}.") and ".u_sram.u_ram." not in port
               for port in ports):
            raise ProofError(f"{kept} was taken out of the design")

    # Each lemma is proved on the design alone first, by induction over a few steps, and only
    # then assumed in the miter.
    for index, lemma in enumerate(lemmas):
        top = proof_top(folder, "gold.il", "host_lookup_operation", "core_clk",
                        {"value": lemma["wire"]},
                        [f"assert ({RULES[lemma['rule']].format('value')})"], f"lemma{index}")
        verdict, seconds = run_sby(folder, f"lemma{index}", "gold.il", top, "smtbmc z3",
                                   "depth 4\n")
        if verdict != "PASS":
            raise ProofError(f"lemma {lemma['rule']} on {lemma['wire']}: {verdict} after "
                             f"{seconds:.0f} s, see {folder}/lemma{index}.log")

    signals = {f"assumed{index}": f"gold_{lemma['wire']}" for index, lemma in enumerate(lemmas)}
    checks = [f"assume ({RULES[lemma['rule']].format(f'assumed{index}')})"
              for index, lemma in enumerate(lemmas)]
    if masked:
        checks.append("assert (&equal)")
        for index, pair in enumerate(masked):
            signals.update({f"gold_register{index}": f"gold_{pair['register']}",
                            f"gate_register{index}": f"gate_{pair['register']}",
                            f"gold_valid{index}": f"gold_{pair['valid']}"})
            checks.append(f"assert (!gold_valid{index} || gold_register{index} == gate_register{index})")
        skipped = {f"cmp_{pair['register']}" for pair in masked}
        top = proof_top(folder, "miter.il", "miter", "in_core_clk", signals, checks, "proof",
                        lambda port: port.startswith("cmp_") and port not in skipped)
        verdict, seconds = run_sby(folder, "proof", "miter.il", top, "smtbmc z3",
                                   f"depth {entry.get('induction_steps', 4)}\n")
    else:
        # Signal correspondence first: it merges the registers that both sides share, by
        # induction over the given number of steps, and PDR then works on what is left.
        top = proof_top(folder, "miter.il", "miter", "in_core_clk", signals, checks, "proof")
        verdict, seconds = run_sby(folder, "proof", "miter.il", top,
                                   f"abc scorr -F {entry.get('induction_steps', 1)}; pdr")
    scope = f"cut {', '.join(entry['cut'])}" if entry.get("cut") else "whole design"
    if verdict == "PASS":
        return (f"equivalent at every port and box pin, {scope}"
                f"{f', {len(lemmas)} lemma' if lemmas else ''}, {seconds:.0f} s")
    if verdict == "FAIL":
        raise ProofError(f"counterexample after {seconds:.0f} s, see {folder}/proof")
    raise ProofError(f"no verdict after {seconds:.0f} s, see {folder}/proof.log")


RULES = {"onehot0": "$onehot0({})"}


# A top for the proof: the module's inputs stay free but for core_clk, which toggles at every
# solver step. Named outputs of the module come out as signals for the checks, and those that
# gathered picks go to the vector equal. Every register starts at zero.
def proof_top(folder, netlist, module, clock, signals, checks, name, gathered=None):
    with open(os.path.join(folder, netlist)) as text:
        design = text.read()
    body = design[design.index(f"module \\{module}\n"):]
    body = body[:body.index("\nend\n")]
    inputs = re.findall(r"^\s*wire (?:width (\d+) )?input \d+ \\(\S+)", body, re.M)
    outputs = dict((port, width) for width, port in
                   re.findall(r"^\s*wire (?:width (\d+) )?output \d+ \\(\S+)", body, re.M))
    if clock not in [port for width, port in inputs]:
        raise ProofError(f"{module} in {netlist} has no {clock} input")
    ports = [f"  input wire {f'[{int(width) - 1}:0] ' if width else ''}\\{port} "
             for width, port in inputs if port != clock]
    connections = [f"    .\\{port} (\\{port} )" for width, port in inputs]
    lines = []
    for signal, port in signals.items():
        if port not in outputs:
            raise ProofError(f"{module} in {netlist} has no output {port}")
        lines.append(f"  wire [{int(outputs[port] or 1) - 1}:0] {signal};")
        connections.append(f"    .\\{port} ({signal})")
    if gathered:
        picked = [port for port in outputs if gathered(port)]
        if not picked:
            raise ProofError(f"{module} in {netlist} has no output to compare")
        lines.append(f"  wire [{len(picked) - 1}:0] equal;")
        connections += [f"    .\\{port} (equal[{index}])" for index, port in enumerate(picked)]
    lines += [f"  always @* {check};" for check in checks]
    with open(os.path.join(folder, f"{name}_top.sv"), "w") as out:
        out.write(f"// Generated by scripts/mutant_proof.py: {module} with {clock} running\n"
                  f"module {name}_top (\n" + ",\n".join(ports) + "\n);\n\n"
                  + "".join(line + "\n" for line in lines) +
                  f"\n  reg \\{clock}  = 1'b0;\n\n"
                  f"  always @($global_clock)\n    \\{clock}  <= !\\{clock} ;\n\n"
                  f"  {module} u_checked (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    return f"{name}_top"


def run_sby(folder, name, netlist, top, engine, options=""):
    with open(os.path.join(folder, f"{name}.sby"), "w") as out:
        out.write(f"[options]\nmode prove\nmulticlock on\n{options}\n[engines]\n{engine}\n\n"
                  f"[script]\nread_rtlil {netlist}\nread_verilog -formal {top}.sv\n"
                  f"hierarchy -top {top}\nproc\n\n[files]\n{netlist}\n{top}.sv\n")
    start = time.time()
    try:
        run(["sby", "-f", f"{name}.sby"], os.path.join(folder, f"{name}.log"), folder,
            arguments.timeout)
    except ProofError:
        pass
    with open(os.path.join(folder, f"{name}.log")) as text:
        log = text.read()
    if re.search(r"DONE \(PASS, rc=0\)", log):
        return "PASS", time.time() - start
    if re.search(r"DONE \(FAIL", log):
        return "FAIL", time.time() - start
    return "no verdict", time.time() - start


def fail(message):
    print(f"MUTANT-PROOF FAIL: {message}")
    sys.exit(1)


for tool in ("yosys", "sby", "yosys-abc"):
    if subprocess.run(["which", tool], capture_output=True).returncode != 0:
        fail(f"{tool} is not installed")
try:
    with open(arguments.table) as text:
        table = json.load(text)
except (OSError, ValueError) as error:
    fail(f"cannot read {arguments.table}: {error}")
with open(os.path.join(root, "design.json")) as text:
    rtl_files = [os.path.join(root, path) for path in json.load(text)["files"]]
names = [entry["name"] for entry in table]
for name in arguments.names:
    if name not in names:
        fail(f"{name} is not in {arguments.table}")
chosen = [entry for entry in table if not arguments.names or entry["name"] in arguments.names]
if not chosen:
    fail(f"no entry in {arguments.table}")

os.makedirs(work, exist_ok=True)
failures = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    jobs = {pool.submit(prove, entry, rtl_files): entry for entry in chosen}
    for job in concurrent.futures.as_completed(jobs):
        entry = jobs[job]
        try:
            result = f"PASS {entry['name']}: {job.result()}"
        except ProofError as error:
            failures += 1
            result = f"FAIL {entry['name']}: {error}"
        with open(os.path.join(work, entry["name"], "result.txt"), "w") as out:
            out.write(result + "\n")
        print(f"{result}\n    {entry['mutant']}", flush=True)

if failures:
    fail(f"{failures} of {len(chosen)} mutants not proved equivalent")
print(f"MUTANT-PROOF PASS: {len(chosen)} mutants equivalent to the design in operation")
