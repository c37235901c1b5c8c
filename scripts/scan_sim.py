#!/usr/bin/env python3
"""Usage: scan_sim.py LEVEL CHAIN_LIST OUT_DIR NETLIST... (LEVEL is vmb_channel or vmb_top)"""
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = {"vmb_channel": 4, "vmb_top": 24}
EXTRA_SHIFTS = 100
HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"scan_sim: {message}: FAIL")
    sys.exit(1)


# CHAIN LIST
# 'chain IN OUT LENGTH INVERTED' opens a chain, and 'POSITION FLOP INVERTED' lines follow it in order. Any other
# line fails the run.
def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        head = re.fullmatch(r"chain (scan_in\[(\d+)\]) (scan_out\[(\d+)\]) (\d+) ([01])", line.strip())
        stage = re.fullmatch(r"(\d+) (\S+) ([01])", line.strip())
        if head:
            chains.append({"in": int(head.group(2)), "out": int(head.group(4)), "length": int(head.group(5)),
                           "inverted": int(head.group(6)), "flops": []})
        elif stage and chains and int(stage.group(1)) == len(chains[-1]["flops"]):
            chains[-1]["flops"].append((stage.group(2), int(stage.group(3))))
        else:
            fail(f"{path} line {number} not understood: {line}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain scan_in[{chain['in']}] lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


# SOURCES FOR ICARUS
# The kit ships cell models for RVT only, so LVT and SLVT cells are renamed to their RVT twins in a copy of each
# netlist, which keeps the function and drops only the threshold voltage.
def prepare_sources(netlists, out):
    sources = []
    for netlist in netlists:
        if not Path(netlist).is_file():
            fail(f"missing netlist {netlist}")
        copy = out / ("src_" + str(netlist).replace("/", "_"))
        text = Path(netlist).read_text()
        copy.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
        sources.append(str(copy))
    cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = sorted(cells.glob("asap7sc7p5t_*_RVT_*.v")) + [cells / "empty.v"]
    if len(models) < 6:
        fail(f"no ASAP7 cell models under {cells}")
    return sources + [str(model) for model in models] + [str(HERE / "reset_sim" / "fakeram_256x64.sv")]


# VCD STATE
# Every scope with SE, SI and QN is a scan flop. Its name is the path below the bench's dut, joined with '/'.
def read_state(path, top):
    scopes = []
    variables = {}
    values = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("$scope"):
                scopes.append(line.split()[2].lstrip("\\"))
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if fields[4] in ("SE", "SI", "QN") and len(scopes) > 2:
                    variables.setdefault("/".join(scopes[2:]), {})[fields[4]] = fields[3]
            elif line.startswith("$enddefinitions"):
                break
        for line in stream:
            line = line.strip()
            if len(line) >= 2 and line[0] in "01xz":
                values[line[1:]] = line[0]
    flops = {}
    for name, pins in variables.items():
        if len(pins) == 3:
            flops[name] = values.get(pins["QN"], "?")
    return flops


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in CHAIN_COUNT:
        fail("usage: scan_sim.py vmb_channel|vmb_top CHAIN_LIST OUT_DIR NETLIST...")
    level, chain_list, out = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    netlists = sys.argv[4:]
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not Path(chain_list).is_file():
        fail(f"missing chain list {chain_list}")
    out.mkdir(parents=True, exist_ok=True)

    chains = read_chains(chain_list)
    if sorted(chain["in"] for chain in chains) != list(range(CHAIN_COUNT[level])):
        fail(f"{chain_list} lists {len(chains)} chains, not scan_in[0] to scan_in[{CHAIN_COUNT[level] - 1}] once each")
    if sorted(chain["out"] for chain in chains) != list(range(CHAIN_COUNT[level])):
        fail(f"{chain_list} does not end its chains on scan_out[0] to scan_out[{CHAIN_COUNT[level] - 1}] once each")

    # BUILD AND RUN
    sources = prepare_sources(netlists, out)
    binary = out / "scan_sim.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", f"{level}_scan_tb",
                            str(HERE / "scan_sim.sv")] + sources, capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
        fail(f"iverilog stopped with status {build.returncode} (see {out}/build.log)")
    shifts = max(chain["length"] for chain in chains) + EXTRA_SHIFTS
    trace_file = out / "scan_sim.trace"
    state_file = out / "scan_sim.vcd"
    run = subprocess.run(["vvp", "-n", str(binary), f"+shifts={shifts}", f"+trace={trace_file}",
                          f"+state={state_file}"], capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or f"SCAN SIM DONE {shifts} shifts" not in run.stdout:
        print("\n".join((run.stdout + run.stderr).splitlines()[-20:]))
        fail(f"vvp stopped with status {run.returncode} before {shifts} shifts (see {out}/run.log)")

    # SCAN OUTPUTS
    # After shift m, scan_out shows the bit applied at shift m + 1 - LENGTH, inverted when the list says so.
    applied = []
    seen = []
    for line in trace_file.read_text().splitlines():
        match = re.fullmatch(r"(\d+) ([01xz]+) ([01xz]+)", line)
        if not match or int(match.group(1)) != len(applied):
            fail(f"trace line not understood: {line}")
        applied.append(match.group(2)[::-1])
        seen.append(match.group(3)[::-1])
    if len(applied) != shifts:
        fail(f"trace holds {len(applied)} shifts, not {shifts}")

    failures = 0
    for chain in sorted(chains, key=lambda chain: chain["in"]):
        length, inverted = chain["length"], chain["inverted"]
        bits_in = [applied[shift][chain["in"]] for shift in range(shifts)]
        bits_out = [seen[shift][chain["out"]] for shift in range(shifts)]
        expected = [str(int(bits_in[shift + 1 - length]) ^ inverted) for shift in range(length - 1, shifts)]
        if bits_out[length - 1:] == expected:
            print(f"scan_sim {level}: scan_in[{chain['in']}] -> scan_out[{chain['out']}]: {length} flops, "
                  f"inverted {inverted}, {len(expected)} bits flushed: PASS")
            continue
        failures += 1
        found = "no length or inversion fits"
        for measured in range(1, shifts - EXTRA_SHIFTS // 2):
            for sense in (0, 1):
                if all(bits_out[shift] == str(int(bits_in[shift + 1 - measured]) ^ sense)
                       for shift in range(measured - 1, shifts)):
                    found = f"the output fits length {measured}, inverted {sense}"
        print(f"scan_sim {level}: scan_in[{chain['in']}] -> scan_out[{chain['out']}]: listed length {length}, "
              f"inverted {inverted}, {found}: FAIL")

    # FLOP STATES
    # Every scan flop must hold a known bit after the flush, the one that its place in the list gives.
    flops = read_state(state_file, level)
    if not flops:
        fail(f"no scan flop found in {state_file}")
    listed = {}
    for chain in chains:
        for position, (name, inverted) in enumerate(chain["flops"]):
            listed[name] = (chain["in"], position, inverted)
    unknown = sorted(name for name, value in flops.items() if value not in "01")
    missing = sorted(name for name in listed if name not in flops)
    wrong = []
    for name, (port, position, inverted) in listed.items():
        if name in flops and flops[name] in "01":
            held = int(applied[shifts - 1 - position][port]) ^ inverted
            if int(flops[name]) != 1 - held:
                wrong.append(name)
    unlisted = sorted(set(flops) - set(listed))
    print(f"scan_sim {level}: {len(flops)} scan flops, {len(listed)} listed, {len(unknown)} unknown after the "
          f"flush, {len(wrong)} holding the wrong bit, {len(unlisted)} not listed, {len(missing)} listed but absent")
    for label, names in (("unknown after the flush", unknown), ("holding the wrong bit", wrong),
                         ("on no listed chain", unlisted), ("listed but not in the netlist", missing)):
        if names:
            failures += 1
            print(f"scan_sim {level}: scan flops {label}: {len(names)}, first {' '.join(names[:5])}: FAIL")

    if failures:
        fail(f"{level}: {failures} failures")
    print(f"scan_sim {level}: every chain shifts its pattern and every scan flop is on one: PASS")


if __name__ == "__main__":
    main()
