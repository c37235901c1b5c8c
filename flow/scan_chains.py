import os
import re
import sys
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_DIR']}/load.tcl")
block = design.getBlock()


def chain_loads(net, inverted, seen):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters, with their inversion."""
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append((bterm.getName(), inverted))
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if not iterm.isInputSignal():
            continue
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append((iterm.getInst(), inverted))
        elif re.match(r"^(BUF|HB|INV)", master):
            output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()][0]
            found += chain_loads(output.getNet(), inverted ^ master.startswith("INV"), seen)
    return found


# TRACE
# Each flop stores its scan input and drives QN, so every stage inverts once more; buffers keep the sense and
# inverters that repair put on the chain flip it.
lines = []
ports = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
               key=lambda bterm: int(re.sub(r"\D", "", bterm.getName())))
failures = []
for port in ports:
    stages = []
    net = port.getNet()
    inverted = False
    end = None
    while True:
        loads = chain_loads(net, inverted, set())
        if len(loads) != 1:
            failures.append(f"{port.getName()}: after {len(stages)} flops the chain reaches "
                            f"{len(loads)} scan inputs or scan_out ports")
            break
        target, inverted = loads[0]
        if isinstance(target, str):
            end = (target, inverted)
            break
        stages.append((target.getName(), inverted))
        net = target.findITerm("QN").getNet()
        inverted = not inverted
    if end is None:
        continue
    lines.append(f"chain {port.getName()} {end[0]} {len(stages)} {int(end[1])}")
    for position, (name, sense) in enumerate(stages):
        lines.append(f"{position} {name} {int(sense)}")

if failures:
    print("\n".join(f"scan_chains: {text}" for text in failures))
    sys.exit(1)

# REPORT
# 'chain IN OUT LENGTH INVERTED': OUT shows the bit that entered IN LENGTH shifts earlier, inverted when INVERTED is 1.
# 'POSITION FLOP INVERTED': the flop holds the bit that entered POSITION + 1 shifts earlier, inverted when INVERTED is 1.
with open(os.environ["FLOW_OUTPUT"], "w") as stream:
    stream.write("\n".join(lines) + "\n")
for line in lines:
    if line.startswith("chain"):
        print(f"scan_chains: {line}")
