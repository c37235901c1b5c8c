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
        if iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
            found.append(((iterm.getInst(), iterm.getMTerm().getName()), inverted))
        elif master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append((iterm.getInst(), inverted))
        elif re.match(r"^(BUF|HB|INV)", master):
            output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()][0]
            found += chain_loads(output.getNet(), inverted ^ master.startswith("INV"), seen)
    return found


def block_chains(master):
    """A hardened block's own chain list, by its scan_in pin: (scan_out pin, [(flop, inverted)], inverted at the end)."""
    chains = {}
    with open(os.path.join(os.environ["FLOW_BUILD"], master, "scan_chains.txt")) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "chain":
                current = chains[fields[1]] = (fields[2], [], fields[4] == "1")
            else:
                current[1].append((fields[1], fields[2] == "1"))
    return chains


# TRACE
# Each flop stores its scan input and drives QN, so every stage inverts once more; buffers keep the sense and
# inverters that repair put on the chain flip it.
lines = []
ports = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
               key=lambda bterm: int(re.sub(r"\D", "", bterm.getName())))
failures = []
blocks = {}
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
        if isinstance(target, tuple):
            # A hardened block's chain is taken from its own list, under the instance's name.
            inst, pin = target
            master = inst.getMaster().getName()
            if master not in blocks:
                blocks[master] = block_chains(master)
            out_pin, flops, block_inverted = blocks[master][pin]
            stages += [(f"{inst.getName()}/{name}", inverted ^ sense) for name, sense in flops]
            net = inst.findITerm(out_pin).getNet()
            inverted ^= block_inverted
            continue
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
