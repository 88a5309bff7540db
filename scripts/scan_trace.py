# Scan chains of a stitched database, traced from each scan_in port to a scan_out port

import re

CHAINS = 16
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
FIRST_STAGE = re.compile(r"sync[^.]*\.meta")


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []  # ("flop" or "latch", instance)
        self.end = None
        self.inversions = 0
        self.error = None

    def flops(self):
        return [inst for kind, inst in self.elements if kind == "flop"]

    def latches(self):
        return [inst for kind, inst in self.elements if kind == "latch"]


def read_block(path):
    from openroad import Design, Tech

    # The Tech object must outlive the design, or readDb crashes
    global tech, design
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return design.getBlock()


def clock_branch(inst):
    """The clock net at a cell's clock pin, traced back through buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None or not re.match(r"^(BUF|HB|INV|CKINV)", driver.getInst().getMaster().getName()):
            break
        net = driver.getInst().findITerm("A").getNet()
    return net.getName() if net is not None else "unclocked"


def falling_edge(inst):
    return inst.getMaster().getName().startswith("SDFL")


def scan_loads(net):
    """Scan inputs and scan_out ports behind a net, through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, inversions))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst, inversions))
            elif PASS_THROUGH.match(master) and pin == "A":
                queue.append((inst.findITerm("Y").getNet(), inversions + master.startswith("INV")))
    return found


def trace(block, index):
    chain = Chain(index)
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        chain.error = f"scan_in[{index}] is not connected"
        return chain
    net = port.getNet()
    where = f"scan_in[{index}]"
    seen = set()
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            names = [load[1] if load[0] == "port" else load[1].getName() for load in loads]
            chain.error = f"{where} reaches {len(loads)} scan inputs {names[:4]}, not one"
            return chain
        kind, target, inversions = loads[0]
        chain.inversions += inversions
        if kind == "port":
            chain.end = target
            return chain
        if target.getName() in seen:
            chain.error = f"{target.getName()} is reached twice"
            return chain
        seen.add(target.getName())
        chain.elements.append((kind, target))
        if kind == "flop":
            chain.inversions += 1
            net = target.findITerm("QN").getNet()
        else:
            net = target.findITerm("Q").getNet()
        where = target.getName()


def trace_all(block):
    return [trace(block, index) for index in range(CHAINS)]


def read_pin_map(path):
    """Rows of the chain table in the generated pin map, by chain."""
    row = re.compile(r"^\s*(\d+)\s+``scan_in\[(\d+)\]``\s+``scan_out\[(\d+)\]``\s+(\d+)\s+(\d+)\s+(\d+)"
                     r"\s+(\d+)\s+(inverted|true)\s*$")
    rows = {}
    with open(path) as text:
        for line in text:
            match = row.match(line)
            if match:
                chain, scan_in, scan_out, flops, falling, latches, branches, output = match.groups()
                rows[int(chain)] = {
                    "scan_in": int(scan_in), "scan_out": int(scan_out), "flops": int(flops),
                    "falling": int(falling), "latches": int(latches), "branches": int(branches),
                    "inverted": output == "inverted"}
    if sorted(rows) != list(range(CHAINS)):
        raise ValueError(f"{path}: chain table lists chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    return rows
