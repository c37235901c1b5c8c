#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = {"vmb_channel": 4, "vmb_top": 24}
TOP_CHAINS = 8
CHANNEL_CHAINS = 4
EXTRA_SHIFTS = 100
HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"scan_sim: {message}: FAIL")
    sys.exit(1)


# CHAIN LIST
# 'chain IN OUT LENGTH INVERTED' opens a chain, and 'POSITION FLOP INVERTED' lines follow it in order. Any other
# line fails the run. The database escapes brackets in flop names (g_bank\[0\]), which the simulator's names lack.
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
            chains[-1]["flops"].append((stage.group(2).replace("\\", ""), int(stage.group(3))))
        else:
            fail(f"{path} line {number} not understood: {line}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain scan_in[{chain['in']}] lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


# CHANNEL CHAINS AT THE TOP
# Chain 8 + 4k + j runs from the top's scan_in port through buffers and inverters to u_channel<k>'s scan_in[j], along
# the channel's own chain j, and from its scan_out[j] to a top scan_out port. Where the top's list gives the chain, its
# flops must be the channel's in order; where it leaves the chain out, the two stretches at the top are read from the
# top's netlist.
def plain_net(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def expand_bits(value, widths):
    """Nets of an expression, most significant bit first: a name, a bit or part select, or a concatenation."""
    value = value.strip()
    if value.startswith("{"):
        return [bit for item in value.strip("{} ").split(",") for bit in expand_bits(item, widths)]
    if value.startswith("\\"):
        return [plain_net(value)]
    part = re.fullmatch(r"([^\s\[]+)\s*\[(\d+):(\d+)\]", value)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if value in widths:
        high, low = widths[value]
        return [f"{value}[{bit}]" for bit in range(high, low - 1, -1)]
    return [value]


def read_top_netlist(path):
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+vmb_top\b", text, re.M)
    if not start:
        fail(f"{path} defines no module vmb_top")
    body = text[start.end():text.find("endmodule", start.end())]
    body = re.sub(r"//[^\n]*|/\*.*?\*/", " ", body, flags=re.S)
    statements = [statement.strip() for statement in body.split(";")[1:]]

    # Vector widths, so that a whole bus in an expression is split into its bits
    widths = {}
    for statement in statements:
        declaration = re.fullmatch(r"(?:wire|input|output|inout)\s*\[(\d+):(\d+)\]\s*(.+)", statement, re.S)
        if declaration:
            for name in declaration.group(3).split(","):
                widths[name.strip()] = (int(declaration.group(1)), int(declaration.group(2)))

    # Loads of every net: a cell pin, or the nets that an assignment drives from it
    loads = {}
    cells = {}
    for statement in statements:
        assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
        if assign:
            targets, sources = expand_bits(assign.group(1), widths), expand_bits(assign.group(2), widths)
            if len(targets) != len(sources):
                fail(f"{path}: assignment of {len(sources)} bits to {len(targets)}: {statement[:80]}")
            for target, source in zip(targets, sources):
                loads.setdefault(source, []).append(("assign", target))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance or instance.group(1) in ("wire", "input", "output", "inout", "reg", "supply0", "supply1"):
            continue
        master, name = instance.group(1), plain_net(instance.group(2))
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
            nets = expand_bits(value, widths)
            for index, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 or value.strip().startswith("{") else pin] = net
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return loads, cells


def top_path(loads, cells, net, is_end):
    """Ends reached from a net through buffers, inverters and assignments, each with its inversion."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if is_end(None, net):
            found.append((net, inverted))
        for name, pin in loads.get(net, []):
            if name == "assign":
                stack.append((pin, inverted))
                continue
            master, pins = cells[name]
            if is_end(name, pin):
                found.append((f"{name}/{pin}", inverted))
            elif re.match(r"^(BUF|HB|INV)", master) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inverted ^ master.startswith("INV")))
    return found


def channel_chains(top_netlist, channel_list, listed, problems):
    """Chains 8 to 23 of the top built from the channel's list, for those that the top's list does not give."""
    loads, cells = read_top_netlist(top_netlist)
    by_port = {chain["in"]: chain for chain in read_chains(channel_list)}
    chains = []
    for index in range(TOP_CHAINS, CHAIN_COUNT["vmb_top"]):
        lane, port = divmod(index - TOP_CHAINS, CHANNEL_CHAINS)
        instance = f"u_channel{lane}"
        inner = by_port.get(port)
        if inner is None:
            problems.append(f"the channel's list has no chain scan_in[{port}]")
            continue
        prefixed = [(f"{instance}/{name}", sense) for name, sense in inner["flops"]]
        if index in listed:
            given = listed[index]["flops"]
            offsets = {sense ^ other for (_, sense), (_, other) in zip(given, prefixed)}
            if [name for name, _ in given] != [name for name, _ in prefixed] or len(offsets) > 1:
                problems.append(f"chain scan_in[{index}] of the top's list differs from {instance}'s chain "
                                f"scan_in[{port}]")
            continue
        into = top_path(loads, cells, f"scan_in[{index}]",
                        lambda name, pin: name == instance and pin.startswith("scan_in"))
        if len(into) != 1 or into[0][0] != f"{instance}/scan_in[{port}]":
            problems.append(f"scan_in[{index}] reaches {', '.join(end for end, _ in into) or 'no channel input'}, "
                            f"expected {instance}/scan_in[{port}]")
            continue
        start = cells[instance][1].get(f"scan_out[{port}]")
        out = []
        if start:
            out = top_path(loads, cells, start, lambda name, net: name is None and re.fullmatch(r"scan_out\[\d+\]", net))
        if len(out) != 1:
            problems.append(f"{instance}/scan_out[{port}] reaches "
                            f"{', '.join(end for end, _ in out) or 'no scan_out port'}")
            continue
        inverted_in, inverted_out = into[0][1], out[0][1]
        chains.append({"in": index, "out": int(re.sub(r"\D", "", out[0][0])), "length": inner["length"],
                       "inverted": inner["inverted"] ^ inverted_in ^ inverted_out,
                       "flops": [(name, sense ^ inverted_in) for name, sense in prefixed]})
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
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist.")
    parser.add_argument("level", choices=sorted(CHAIN_COUNT))
    parser.add_argument("chain_list", help="the level's scan_chains.txt")
    parser.add_argument("out", type=Path)
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then the channel's for the top")
    parser.add_argument("--channel-chains", help="the channel's scan_chains.txt, for the top's chains 8 to 23")
    args = parser.parse_args()
    level, chain_list, out, netlists = args.level, args.chain_list, args.out, args.netlists
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in [chain_list] + ([args.channel_chains] if args.channel_chains else []):
        if not Path(path).is_file():
            fail(f"missing chain list {path}")
    for netlist in netlists:
        if not Path(netlist).is_file():
            fail(f"missing netlist {netlist}")
    out.mkdir(parents=True, exist_ok=True)

    # CHAINS
    # A chain that is missing or malformed is counted as a failure, and the others are still shifted.
    chains = read_chains(chain_list)
    problems = []
    if level == "vmb_top":
        listed = {chain["in"]: chain for chain in chains}
        if args.channel_chains:
            chains = [chain for chain in chains if chain["in"] < TOP_CHAINS] \
                + [listed[index] for index in range(TOP_CHAINS, CHAIN_COUNT[level]) if index in listed] \
                + channel_chains(netlists[0], args.channel_chains, listed, problems)
        elif any(index >= TOP_CHAINS for index in listed):
            problems.append("the channel's chain list is needed to check chains 8 to 23")
    for port in range(CHAIN_COUNT[level]):
        if [chain["in"] for chain in chains].count(port) != 1:
            problems.append(f"scan_in[{port}] opens {[chain['in'] for chain in chains].count(port)} chains")
        if [chain["out"] for chain in chains].count(port) != 1:
            problems.append(f"scan_out[{port}] ends {[chain['out'] for chain in chains].count(port)} chains")
    chains = [chain for chain in chains if chain["in"] < CHAIN_COUNT[level] and chain["out"] < CHAIN_COUNT[level]]
    for problem in problems:
        print(f"scan_sim {level}: {problem}: FAIL")
    if not chains:
        fail(f"{level}: no chain to shift")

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

    failures = len(problems)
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
