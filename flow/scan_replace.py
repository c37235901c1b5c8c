import os
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_DIR']}/load.tcl")
block = design.getBlock()

# SCAN ENABLE
scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    raise SystemExit("scan_replace: no scan_en port")
scan_enable_net = scan_enable.getNet()
if scan_enable_net is None:
    scan_enable_net = odb.dbNet_create(block, "scan_en")
    scan_enable.connect(scan_enable_net)

# FLOP SWAP
# SDFHx1 has the D flop's pins plus SE and SI, and no other form, so each flop is rebuilt under its own name.
# SI takes the flop's own QN until the chains are stitched by location, which keeps the load close to the final one.
swapped = 0
for inst in list(block.getInsts()):
    plain = inst.getMaster().getName()
    if not plain.startswith("DFFHQNx1_ASAP7_75t_"):
        continue
    scan_master = tech.getDB().findMaster(plain.replace("DFFHQNx1", "SDFHx1"))
    connections = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getSigType() in ("POWER", "GROUND"):
            connections[iterm.getMTerm().getName()] = iterm.getNet()
    name = inst.getName()
    inst.rename(name + "_plain")
    scan_flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable_net)
    if "QN" in connections:
        scan_flop.findITerm("SI").connect(connections["QN"])
    odb.dbInst_destroy(inst)
    swapped += 1

remaining = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
print(f"scan_replace: {swapped} flops swapped, {len(remaining)} plain storage cells left")
if remaining:
    raise SystemExit("scan_replace: storage cells without a scan twin: " + " ".join(remaining[:10]))

design.evalTclString(f"write_db {os.environ['FLOW_OUTPUT']}")
