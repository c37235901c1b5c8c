import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from utilization import TARGET_PCT, finish, load_block, measure  # noqa: E402

CHECKS = ["utilization", "keepouts", "pins", "macros", "scan", "layers"]
TOP_LAYER = {"vmb_channel": "M6", "vmb_top": "M7"}
SCAN_PORTS = {"vmb_channel": 4, "vmb_top": 24}
TOP_CHAINS = 8
CHANNEL_CHAINS = 4

# A placed design may sit this far from the starting utilization: repair and buffering add cells after the floorplan.
UTILIZATION_BELOW = 3.0
UTILIZATION_ABOVE = 8.0
CHANNEL_GAP_UM = 10.0
SRAM_COUNT = 16


class Results:
    def __init__(self, level):
        self.level = level
        self.items = []

    def add(self, check, passed, text):
        self.items.append((check, passed, text))
        print(f"{'PASS' if passed else 'FAIL'}  {check:12s} {text}")


# SETTINGS
def read_settings(path):
    """Values of the plain 'set NAME VALUE' lines of a flow settings file; braced values may span lines."""
    settings = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^set\s+(\w+)\s+(.*)$", lines[index])
        index += 1
        if not match:
            continue
        name, value = match.group(1), match.group(2).strip()
        while value.count("{") > value.count("}") and index < len(lines):
            value += "\n" + lines[index]
            index += 1
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].strip()
        settings[name] = value
    return settings


def read_pending(path, level):
    keys = set()
    if not os.path.isfile(path):
        return keys
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0].startswith(f"targets/{level}/"):
                keys.add(fields[0].split("/", 2)[2])
    return keys


# GEOMETRY
def microns(value, dbu):
    return value / float(dbu)


def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        for box in bpin.getBoxes():
            boxes.append(box)
    return boxes


def pin_edge(boxes, die):
    """The die edge that the pin's shapes touch, or None."""
    edges = set()
    for box in boxes:
        if box.yMin() <= die.yMin():
            edges.add("south")
        if box.yMax() >= die.yMax():
            edges.add("north")
        if box.xMin() <= die.xMin():
            edges.add("west")
        if box.xMax() >= die.xMax():
            edges.add("east")
    return edges.pop() if len(edges) == 1 else None


def pin_x(boxes):
    return sum((box.xMin() + box.xMax()) / 2.0 for box in boxes) / len(boxes)


# CHECKS
def check_utilization(block, level, settings, results):
    figures = measure(block, level)
    target = TARGET_PCT[level]
    setting = settings.get("utilization")
    if setting is None:
        results.add("utilization", False, "the flow settings give no utilization")
    else:
        results.add("utilization", abs(float(setting) * 100.0 - target) < 0.05,
                    f"floorplan setting {float(setting) * 100.0:.1f}% against the target {target:.0f}%")
    low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
    value = figures["utilization_pct"]
    results.add("utilization", low <= value <= high,
                f"placed {value:.1f}% ({figures['cell_area_um2']:.1f} um2 of cells, {figures['sram_area_um2']:.1f} um2 "
                f"of SRAM, {figures['core_area_um2']:.1f} um2 of core) within {low:.0f}% to {high:.0f}%")


def check_keepouts(block, level, settings, results):
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        results.add("keepouts", True, "no macros at this level")
        return
    # The top cuts its rows around each macro by half the channel gap across and the channel halo up and down.
    if "macro_halo" in settings:
        halo_x = halo_y = float(settings["macro_halo"])
    elif "channel_gap" in settings and "channel_halo" in settings:
        halo_x, halo_y = float(settings["channel_gap"]) / 2.0, float(settings["channel_halo"])
    else:
        results.add("keepouts", False, "the flow settings give no macro_halo, nor channel_gap and channel_halo")
        return
    reach_x, reach_y = int(round(halo_x * dbu)), int(round(halo_y * dbu))
    # South of the channels lies the PHY band, which holds their port buffers instead of a halo.
    band_rows = int(settings.get("phy_band_rows", "0"))
    intruders = []
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"]
    for macro in macros:
        box = macro.getBBox()
        south = 0 if band_rows and macro.getMaster().getName() == "vmb_channel" else reach_y
        for cell in cells:
            other = cell.getBBox()
            if other.xMax() > box.xMin() - reach_x and other.xMin() < box.xMax() + reach_x \
                    and other.yMax() > box.yMin() - south and other.yMin() < box.yMax() + reach_y:
                intruders.append(f"{cell.getName()} by {macro.getName()}")
    results.add("keepouts", not intruders,
                f"{len(intruders)} cells inside a macro's halo of {halo_x:.2f} by {halo_y:.2f} um"
                + (f": {', '.join(intruders[:5])}" if intruders else ""))

    if band_rows:
        check_phy_band(block, macros, band_rows, results)

    channels = sorted((inst for inst in macros if inst.getMaster().getName() == "vmb_channel"),
                      key=lambda inst: inst.getBBox().xMin())
    gaps = [microns(right.getBBox().xMin() - left.getBBox().xMax(), dbu) for left, right in zip(channels, channels[1:])]
    if gaps:
        results.add("keepouts", all(0.0 < gap <= CHANNEL_GAP_UM for gap in gaps),
                    "gaps between channels " + ", ".join(f"{gap:.2f}" for gap in gaps)
                    + f" um, at most {CHANNEL_GAP_UM:.0f} um")


def check_phy_band(block, macros, band_rows, results):
    """Channels stand the band's rows and one empty row above the core's south edge, and every PHY port has one
    buffer."""
    dbu = block.getDbUnitsPerMicron()
    row_height = block.getRows()[0].getSite().getHeight()
    core_south = block.getCoreArea().yMin()
    wanted = core_south + (band_rows + 1) * row_height
    heights = {inst.getName(): inst.getBBox().yMin() for inst in macros if inst.getMaster().getName() == "vmb_channel"}
    results.add("keepouts", all(y == wanted for y in heights.values()),
                "channels at " + ", ".join(f"{microns(y - core_south, dbu):.3f}" for y in sorted(set(heights.values())))
                + f" um above the core's south edge, the band of {band_rows} rows and one empty row being "
                f"{microns(wanted - core_south, dbu):.3f} um")
    bare = []
    ports = 0
    for bterm in block.getBTerms():
        if not re.match(r"^ch\d_phy_", bterm.getName()):
            continue
        ports += 1
        iterms = [iterm for iterm in bterm.getNet().getITerms()]
        masters = [iterm.getInst().getMaster() for iterm in iterms]
        if len(iterms) != 1 or masters[0].isBlock() or not masters[0].getName().startswith("BUF"):
            bare.append(bterm.getName())
    results.add("keepouts", ports > 0 and not bare,
                f"{ports - len(bare)} of {ports} PHY ports drive or are driven by one buffer alone"
                + (f": {', '.join(bare[:5])}" if bare else ""))


def expected_pin_place(name, level, channels):
    """(edge, x_low, x_high) that the pin must lie on, in database units; None for x means anywhere on that edge."""
    if level == "vmb_channel":
        if name.startswith("phy_rx_"):
            return "south", "west"
        if name.startswith("phy_tx_"):
            return "south", "east"
        if name == "phy_clk":
            return "south", None
        return "north", None
    match = re.match(r"^ch(\d)_phy_(rx|tx|clk)", name)
    if match:
        lane = int(match.group(1))
        side = {"rx": "west", "tx": "east", "clk": None}[match.group(2)]
        return "south", (lane, side)
    return "north", None


def check_pins(block, level, results):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    channels = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "vmb_channel"),
                      key=lambda inst: inst.getBBox().xMin())
    if level == "vmb_top" and [inst.getName() for inst in channels] != [f"u_channel{k}" for k in range(4)]:
        results.add("pins", False, "channels are not u_channel0 to u_channel3 from west to east: "
                    + ", ".join(inst.getName() for inst in channels))
        return
    misplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if not boxes:
            misplaced.append(f"{name} is not placed")
            continue
        edge, span = expected_pin_place(name, level, channels)
        actual = pin_edge(boxes, die)
        if actual != edge:
            misplaced.append(f"{name} on {actual or 'no edge'}, expected {edge}")
            continue
        if span is None:
            continue
        if level == "vmb_channel":
            x_low, x_high = die.xMin(), die.xMax()
            half = span
        else:
            lane, half = span
            box = channels[lane].getBBox()
            x_low, x_high = box.xMin(), box.xMax()
            if half is None and not x_low <= pin_x(boxes) <= x_high:
                misplaced.append(f"{name} at x {microns(pin_x(boxes), dbu):.2f} um, outside channel {lane}")
                continue
        middle = (x_low + x_high) / 2.0
        x = pin_x(boxes)
        if half == "west" and not x_low <= x < middle or half == "east" and not middle <= x <= x_high:
            misplaced.append(f"{name} at x {microns(x, dbu):.2f} um, expected the {half} half")
    results.add("pins", count > 0 and not misplaced,
                f"{len(misplaced)} of {count} signal pins off their side" + (f": {'; '.join(misplaced[:6])}" if misplaced else ""))


def signal_pin_x(inst):
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2.0)
    return sum(xs) / len(xs) if xs else None


def check_macros(block, level, results):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
                   key=lambda inst: inst.getBBox().xMin())
    if level == "vmb_channel":
        results.add("macros", not srams, "no SRAM at this level" if not srams else f"{len(srams)} SRAMs in the channel")
        return
    if len(srams) != SRAM_COUNT:
        results.add("macros", False, f"{len(srams)} SRAMs, expected {SRAM_COUNT}")
        return
    faults = []
    for left, right in zip(srams[0::2], srams[1::2]):
        left_box, right_box = left.getBBox(), right.getBBox()
        left_pins, right_pins = signal_pin_x(left), signal_pin_x(right)
        if left_pins is None or right_pins is None:
            faults.append(f"{left.getName()} or {right.getName()} has no signal pins")
            continue
        if left_pins <= (left_box.xMin() + left_box.xMax()) / 2.0 or right_pins >= (right_box.xMin() + right_box.xMax()) / 2.0:
            faults.append(f"{left.getName()} ({left.getOrient()}) and {right.getName()} ({right.getOrient()}) do not face")
        gap = microns(right_box.xMin() - left_box.xMax(), dbu)
        print(f"      macros       {left.getName()} {left.getOrient()} | {gap:.2f} um | {right.getName()} {right.getOrient()}")
    for sram in srams:
        if abs(sram.getBBox().yMax() - core.yMax()) > 0.27 * dbu:
            faults.append(f"{sram.getName()} is not flush with the north core edge")
    results.add("macros", not faults, f"{SRAM_COUNT // 2} facing pairs in one row on the north core edge"
                + (f": {'; '.join(faults[:6])}" if faults else ""))


def scan_loads(net, seen):
    """Scan inputs, channel scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    loads = []
    if net is None or net.getName() in seen:
        return loads
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            loads.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName().startswith("SDF") and pin == "SI":
            loads.append(("flop", inst))
        elif master.isBlock() and pin.startswith("scan_in"):
            loads.append(("block", f"{inst.getName()}/{pin}"))
        elif re.match(r"^(BUF|INV|HB)", master.getName()):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    loads += scan_loads(output.getNet(), seen)
    return loads


def trace_chain(start_net):
    """Scan flops from a scan_in net to the chain's end, and the end: a scan_out port, a channel's scan input, or
    None with the reason. Repair buffers and inverters may stand anywhere on the chain, and a flop's output may
    also drive functional logic, so every branch is followed and exactly one scan input must be found."""
    flops = []
    net = start_net
    while True:
        loads = scan_loads(net, set())
        if not loads:
            return flops, None, "no scan input"
        if len(loads) > 1:
            names = [load.getName() if kind == "flop" else load for kind, load in loads]
            return flops, None, f"{len(loads)} scan inputs ({', '.join(names[:3])})"
        kind, load = loads[0]
        if kind != "flop":
            return flops, load, None
        if load in flops:
            return flops, None, f"a loop at {load.getName()}"
        flops.append(load)
        outputs = [iterm for iterm in load.getITerms() if iterm.getMTerm().getName() in ("QN", "Q")]
        if len(outputs) != 1 or outputs[0].getNet() is None:
            return flops, None, f"{load.getName()} has no single connected output"
        net = outputs[0].getNet()


def port_index(name):
    return int(re.sub(r"\D", "", name) or 0)


def check_scan(block, level, results):
    sequential = [inst for inst in block.getInsts()
                  if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
    plain = [inst for inst in sequential
             if not inst.getMaster().getName().startswith(("SDF", "ICG"))]
    results.add("scan", not plain and sequential != [],
                f"{len(sequential) - len(plain)} of {len(sequential)} sequential cells are scan flops or clock gates"
                + (f"; plain: {', '.join(inst.getName() for inst in plain[:5])}" if plain else ""))

    ports_in = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                      key=lambda term: port_index(term.getName()))
    ports_out = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")]
    expected = SCAN_PORTS[level]
    results.add("scan", len(ports_in) == expected and len(ports_out) == expected,
                f"{len(ports_in)} scan_in and {len(ports_out)} scan_out ports, expected {expected} each")

    # OWN CHAINS AND THE WAY INTO EACH CHANNEL
    scan_flops = {inst.getName() for inst in sequential if inst.getMaster().getName().startswith("SDF")}
    chain_of = {}
    broken = []
    lengths = []
    for bterm in ports_in:
        index = port_index(bterm.getName())
        own = level == "vmb_channel" or index < TOP_CHAINS
        wanted = f"scan_out[{index}]"
        if not own:
            lane, chain = divmod(index - TOP_CHAINS, CHANNEL_CHAINS)
            wanted = f"u_channel{lane}/scan_in[{chain}]"
        flops, end, reason = trace_chain(bterm.getNet()) if bterm.getNet() else ([], None, "no net")
        for inst in flops:
            if inst.getName() in chain_of:
                broken.append(f"{inst.getName()} is on {chain_of[inst.getName()]} and {bterm.getName()}")
            chain_of[inst.getName()] = bterm.getName()
        if end != wanted or bool(flops) != own:
            broken.append(f"{bterm.getName()}: {len(flops)} flops, then {end or reason}; expected {wanted}")
        elif own:
            lengths.append(len(flops))

    # WAY OUT OF EACH CHANNEL
    if level == "vmb_top":
        for index in range(TOP_CHAINS, expected):
            lane, chain = divmod(index - TOP_CHAINS, CHANNEL_CHAINS)
            inst = block.findInst(f"u_channel{lane}")
            iterm = inst.findITerm(f"scan_out[{chain}]") if inst is not None else None
            if iterm is None or iterm.getNet() is None:
                broken.append(f"u_channel{lane}/scan_out[{chain}] is not connected")
                continue
            flops, end, reason = trace_chain(iterm.getNet())
            if flops or end != f"scan_out[{index}]":
                broken.append(f"u_channel{lane}/scan_out[{chain}]: {len(flops)} flops, then {end or reason}; "
                              f"expected scan_out[{index}]")
    results.add("scan", not broken, f"every chain runs from its scan_in to its scan_out, own chains of "
                + (f"{min(lengths)} to {max(lengths)} flops" if lengths else "no flops")
                + (f": {len(broken)} faults, {'; '.join(broken[:4])}" if broken else ""))
    chained = set(chain_of)
    results.add("scan", scan_flops <= chained, f"{len(chained & scan_flops)} of {len(scan_flops)} scan flops on a chain")


def wire_layers(wire):
    """Routing layers of a net's wire: those of its segments and the upper layer of each via."""
    layers = set()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer())
        opcode = decoder.next()
    return {layer for layer in layers if layer is not None and layer.getRoutingLevel() > 0}


def check_layers(block, level, settings, results):
    top = block.getTech().findLayer(TOP_LAYER[level]).getRoutingLevel()
    above = set()
    for bterm in block.getBTerms():
        for box in pin_boxes(bterm):
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                above.add(f"pin {bterm.getName()} on {layer.getName()}")
    routed = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getRoutingLevel() > top:
                    above.add(f"{net.getName()} strap on {wire.getTechLayer().getName()}")
        layers = wire_layers(net.getWire())
        routed += 1 if layers else 0
        for layer in layers:
            if layer.getRoutingLevel() > top:
                above.add(f"{net.getName()} on {layer.getName()}")
    for key in ("pin_layer", "max_routing_layer", "top_layer"):
        value = settings.get(key)
        if value is not None:
            layer = block.getTech().findLayer(value)
            if layer is None or layer.getRoutingLevel() > top:
                above.add(f"setting {key} = {value}")
    results.add("layers", not above, f"nothing above {TOP_LAYER[level]} ({routed} routed nets)" + (f": {'; '.join(sorted(above)[:6])}" if above else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGET_PCT))
    parser.add_argument("database", help="placed database (.odb), or a DEF read with the kit's LEFs")
    parser.add_argument("--settings", help="flow settings file; default flow/LEVEL.tcl")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated subset of " + ", ".join(CHECKS))
    parser.add_argument("--pending", default="signoff/pending", help="rows targets/LEVEL/CHECK list known misses")
    args = parser.parse_args()

    checks = args.checks.split(",")
    unknown = [check for check in checks if check not in CHECKS]
    if unknown:
        finish(1, f"check_targets: unknown checks {', '.join(unknown)}")
    settings_path = args.settings or f"flow/{args.level}.tcl"
    if not os.path.isfile(settings_path):
        finish(1, f"check_targets: no settings file {settings_path}")
    settings = read_settings(settings_path)
    block = load_block(args.database)
    results = Results(args.level)

    if "utilization" in checks:
        check_utilization(block, args.level, settings, results)
    if "keepouts" in checks:
        check_keepouts(block, args.level, settings, results)
    if "pins" in checks:
        check_pins(block, args.level, results)
    if "macros" in checks:
        check_macros(block, args.level, results)
    if "scan" in checks:
        check_scan(block, args.level, results)
    if "layers" in checks:
        check_layers(block, args.level, settings, results)

    pending = read_pending(args.pending, args.level)
    failed = {check for check, passed, _ in results.items if not passed}
    stale = sorted(key for key in pending if key in checks and key not in failed)
    unlisted = sorted(failed - pending)
    passed = sum(1 for _, ok, _ in results.items if ok)
    listed = sum(1 for check, ok, _ in results.items if not ok and check in pending)
    for key in stale:
        print(f"FAIL  pending      targets/{args.level}/{key} is listed in {args.pending}, but nothing under it fails")
    for key in sorted(failed & pending):
        print(f"OPEN  {key:12s} listed in {args.pending}")
    print(f"{args.level}: {passed} passed, {len(results.items) - passed - listed} failed, {listed} open")
    finish(0 if not unlisted and not stale else 1)


if __name__ == "__main__":
    main()
