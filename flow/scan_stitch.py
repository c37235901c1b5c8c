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

# CHAINS BY LOCATION
# Flops are split into vertical stripes of equal count, one a chain, taken west to east in the order of their
# scan_in pins. Each chain runs down its stripe and back in bands of rows, one clock domain after the other, so that a
# chain changes domain at most twice. Domain changes need no lockup latch, because the tree brings core and divided
# sinks within the skew limit and hold repair covers the rest.
rows = block.getRows()
row_height = rows[0].getSite().getHeight()
band_height = BAND_ROWS * row_height
leaders = sorted((inst for inst in flops if inst.getName() not in followers), key=lambda inst: center(inst)[0])
counts = [0] * CHAINS
total = len(flops)
for index in range(CHAINS):
    counts[index] = total // CHAINS + (1 if index < total % CHAINS else 0)

stripes = []
start = 0
for index in range(CHAINS):
    members = []
    size = 0
    while start < len(leaders) and (size < counts[index] or index == CHAINS - 1):
        inst = leaders[start]
        members.append(inst)
        size += 2 if inst.getName() in second_stage else 1
        start += 1
    stripes.append(members)

chain_ports = sorted(range(CHAINS), key=lambda index: port_x(f"scan_in[{index}]"))
top = block.getCoreArea().yMax()


def serpentine(members, downward):
    def key(inst):
        x, y = center(inst)
        band = int((top - y) // band_height) if downward else int(y // band_height)
        return band, x if band % 2 == 0 else -x
    return sorted(members, key=key)


chains = {}
for stripe, members in zip(chain_ports, stripes):
    order = []
    downward = True
    for clock in DOMAIN_ORDER:
        group = [inst for inst in members if domain[inst.getName()] == clock]
        if not group:
            continue
        order.extend(serpentine(group, downward))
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
    print(f"scan_stitch: chain {index}: {len(members)} flops, {changes} domain changes, {length:.0f} um from flop to flop, "
          f"ends on {members[-1].getName()}")
print(f"scan_stitch: {len(second_stage)} synchronizers kept in order: "
      + ", ".join(f"{first} -> {second}" for first, second in second_stage.items()))

design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
design.evalTclString(f"write_db {os.environ['FLOW_OUTPUT']}")
