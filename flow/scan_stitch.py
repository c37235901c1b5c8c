import os
import re
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_DIR']}/load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

BAND_ROWS = 4  # serpentine band height in rows
DOMAIN_ORDER = ["clk_core", "clk_half", "clk_quarter"]


def port_x(name):
    boxes = [box for bpin in block.findBTerm(name).getBPins() for box in bpin.getBoxes()]
    if not boxes:
        raise SystemExit(f"scan_stitch: port {name} is not placed")
    return sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)


DIVIDER_GATES = {"u_half_gate": "clk_half", "u_quarter_gate": "clk_quarter"}


def clock_domain(inst):
    """Name of the clock that reaches the flop: the port clock, or the divider gate that makes it. A storage gate
    passes the clock at its own CLK pin, so the search goes on from there."""
    net = inst.findITerm("CLK").getNet()
    while True:
        if any(bterm.getName() == "clk_core" for bterm in net.getBTerms()):
            return "clk_core"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        driver = drivers[0].getInst()
        if driver.getName().startswith("u_clock_mux/"):
            return "clk_core"
        if driver.getMaster().getName().startswith("ICG"):
            for gate, clock in DIVIDER_GATES.items():
                if f"/{gate}/" in driver.getName():
                    return clock
            net = driver.findITerm("CLK").getNet()
        else:
            break
    raise SystemExit(f"scan_stitch: {inst.getName()} has no known clock on {inst.findITerm('CLK').getNet().getName()}")


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# CHAINS
# Every scan_in port that reaches no cell yet starts one of this level's own chains. The top's other scan ports
# pass straight to the channels' chains.
CHAINS = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")
             and (bterm.getNet() is None or not bterm.getNet().getITerms()))

# SCAN FLOPS
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    raise SystemExit("scan_stitch: no scan flops")
domain = {inst.getName(): clock_domain(inst) for inst in flops}

# SYNCHRONIZERS
# Each synchronizer's second stage is stitched right behind its first stage, so that no chain ends on a first stage
# and the first stage's output reaches nothing but its own second stage and that stage's scan input.
by_name = {inst.getName(): inst for inst in flops}
second_stage = {}
for inst in flops:
    prefix = inst.getName().rsplit("/", 1)[0] + "/"
    if not re.search(r"(^|/)u_\w*sync/$", prefix):
        continue
    members = [other for other in flops if other.getName().startswith(prefix) and "/" not in other.getName()[len(prefix):]]
    if len(members) != 2:
        raise SystemExit(f"scan_stitch: synchronizer {prefix} has {len(members)} flops, expected 2")
    for first in members:
        second = [other for other in members if other is not first][0]
        # the first stage's QN reaches the second stage's D through at most one inverter
        output = first.findITerm("QN").getNet()
        targets = {iterm.getInst().getName() for iterm in output.getITerms()}
        for iterm in output.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("INV"):
                inverted = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()][0].getNet()
                targets |= {other.getInst().getName() for other in inverted.getITerms()}
        if second.getName() in targets:
            second_stage[first.getName()] = second.getName()
followers = set(second_stage.values())

# STORAGE GATES
# The flops behind one storage gate share a leaf of the tree, and a scan hop between two leaves meets their skew with
# almost no delay in between, which costs a hold buffer. Each gate's flops are therefore kept together in their chain.
def storage_gate(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return None
    driver = drivers[0].getInst()
    if not driver.getMaster().getName().startswith("ICG") or any(f"/{gate}/" in driver.getName() for gate in DIVIDER_GATES):
        return None
    return driver.getName()


clock_nets = {inst.findITerm("CLK").getNet().getName(): inst.findITerm("CLK").getNet() for inst in flops}
net_gate = {name: storage_gate(net) for name, net in clock_nets.items()}
gate_of = {inst.getName(): net_gate[inst.findITerm("CLK").getNet().getName()] for inst in flops}

# UNITS
# A unit is one storage gate's flops, or one ungated flop with its synchronizer's second stage, if any.
units = {}
for inst in flops:
    if inst.getName() in followers:
        continue
    gate = gate_of[inst.getName()]
    key = ("gate", gate) if gate is not None else ("flop", inst.getName())
    units.setdefault(key, []).append(inst)
for key, members in units.items():
    clocks = {domain[inst.getName()] for inst in members}
    if len(clocks) != 1:
        raise SystemExit(f"scan_stitch: the flops of {key[1]} are on {', '.join(sorted(clocks))}")


def unit_center(members):
    points = [center(inst) for inst in members]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def unit_size(members):
    return sum(2 if inst.getName() in second_stage else 1 for inst in members)


centers = {key: unit_center(members) for key, members in units.items()}

# CHAINS BY LOCATION
# Units are split into vertical stripes of about equal flop count, one a chain, taken west to east in the order of
# their scan_in pins. Each chain runs down its stripe and back in bands of rows, one clock domain after the other, so
# that a chain changes domain at most twice. Domain changes need no lockup latch, because the tree brings core and
# divided sinks within the skew limit and hold repair covers the rest.
rows = block.getRows()
row_height = rows[0].getSite().getHeight()
band_height = BAND_ROWS * row_height
ordered_units = sorted(units, key=lambda key: centers[key][0])
total = len(flops)

stripes = []
start = 0
placed = 0
for index in range(CHAINS):
    members = []
    target = total * (index + 1) / CHAINS
    while start < len(ordered_units) and (placed < target or index == CHAINS - 1):
        key = ordered_units[start]
        members.append(key)
        placed += unit_size(units[key])
        start += 1
    stripes.append(members)

chain_ports = sorted(range(CHAINS), key=lambda index: port_x(f"scan_in[{index}]"))
top = block.getCoreArea().yMax()


def serpentine_key(point, downward):
    x, y = point
    band = int((top - y) // band_height) if downward else int(y // band_height)
    return band, x if band % 2 == 0 else -x


def nearest_path(members, start):
    """The members from the one nearest the start, each followed by the nearest one left."""
    left = {inst.getName(): center(inst) for inst in members}
    path = []
    point = start
    while left:
        name = min(left, key=lambda name: abs(left[name][0] - point[0]) + abs(left[name][1] - point[1]))
        point = left.pop(name)
        path.append(by_name[name])
    return path


chains = {}
for stripe, keys in zip(chain_ports, stripes):
    order = []
    downward = True
    for clock in DOMAIN_ORDER:
        group = [key for key in keys if domain[units[key][0].getName()] == clock]
        if not group:
            continue
        for key in sorted(group, key=lambda key: serpentine_key(centers[key], downward)):
            start = center(order[-1]) if order else centers[key]
            order.extend(nearest_path(units[key], start))
        downward = not downward
    stitched = []
    for inst in order:
        stitched.append(inst)
        if inst.getName() in second_stage:
            stitched.append(by_name[second_stage[inst.getName()]])
    chains[stripe] = stitched

# SCAN INPUTS AND OUTPUTS
# scan_out is driven by a port buffer whose input the netlist ties low; the buffer is moved onto the chain's last flop.
buffer_master = tech.getDB().findMaster(design.evalTclString("set buffer_cell"))
for index in range(CHAINS):
    members = chains[index]
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_in_net = scan_in.getNet()
    if scan_in_net is None:
        scan_in_net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(scan_in_net)
    if scan_in_net.getITerms():
        raise SystemExit(f"scan_stitch: scan_in[{index}] already drives {scan_in_net.getITermCount()} pins")
    input_buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer{index}")
    buffered = odb.dbNet_create(block, f"scan_in_buffered{index}")
    input_buffer.findITerm("A").connect(scan_in_net)
    input_buffer.findITerm("Y").connect(buffered)
    input_buffer.setLocation(int(port_x(f"scan_in[{index}]")), int(top - row_height))
    input_buffer.setPlacementStatus("PLACED")

    previous = buffered
    for inst in members:
        inst.findITerm("SI").disconnect()
        inst.findITerm("SI").connect(previous)
        previous = inst.findITerm("QN").getNet()

    scan_out_net = block.findBTerm(f"scan_out[{index}]").getNet()
    drivers = [iterm for iterm in scan_out_net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
        raise SystemExit(f"scan_stitch: scan_out[{index}] is not driven by one port buffer")
    output_input = drivers[0].getInst().findITerm("A")
    tie_net = output_input.getNet()
    output_input.disconnect()
    output_input.connect(previous)
    if tie_net is not None and not any(iterm.isInputSignal() for iterm in tie_net.getITerms()):
        for iterm in list(tie_net.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(tie_net)

# REPORT
for index in range(CHAINS):
    members = chains[index]
    changes = sum(1 for first, second in zip(members, members[1:]) if domain[first.getName()] != domain[second.getName()])
    length = sum(abs(center(first)[0] - center(second)[0]) + abs(center(first)[1] - center(second)[1])
                 for first, second in zip(members, members[1:])) / dbu
    hops = sum(1 for first, second in zip(members, members[1:])
                 if gate_of[first.getName()] != gate_of[second.getName()] or gate_of[first.getName()] is None)
    print(f"scan_stitch: chain {index}: {len(members)} flops, {changes} domain changes, {hops} hops between units, "
          f"{length:.0f} um from flop to flop, "
          f"ends on {members[-1].getName()}")
print(f"scan_stitch: {len(second_stage)} synchronizers kept in order: "
      + ", ".join(f"{first} -> {second}" for first, second in second_stage.items()))

design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
design.evalTclString(f"write_db {os.environ['FLOW_OUTPUT']}")
