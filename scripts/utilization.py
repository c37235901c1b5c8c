import argparse
import os
import sys

import odb

TARGET_PCT = {"vmb_channel": 62.0, "vmb_top": 56.0}
TOLERANCE_PCT = 1.0
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def finish(code, message=None):
    """Leave with this code: openroad -python turns every SystemExit into 1."""
    if message:
        print(message, file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def load_block(path, lefs=()):
    db = odb.dbDatabase.create()
    if not os.path.isfile(path):
        finish(1, f"{path}: no such file")
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        for lef in lefs or kit_lefs():
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        finish(1, f"{path}: expected a .odb or .def file")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        finish(1, f"{path}: no block was read")
    return chip.getBlock()


def kit_lefs():
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
    return [os.path.join(KIT_LEF, name) for name in names]


def area_um2(rect, dbu):
    return rect.dx() * rect.dy() / float(dbu * dbu)



def measure(block, level):
    """Cell area over the core (channel), or own cells and SRAMs over the core less the channel band (top)."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = area_um2(core, dbu)
    cell_area = 0.0
    sram_area = 0.0
    cells = 0
    channels = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            if master.getName() == "vmb_channel":
                channels.append(inst.getBBox())
            else:
                sram_area += master.getWidth() * master.getHeight() / float(dbu * dbu)
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER") and not master.isEndCap() \
                and not master.isFiller():
            cell_area += master.getWidth() * master.getHeight() / float(dbu * dbu)
            cells += 1

    free_area = core_area
    band_area = 0.0
    if level == "vmb_top":
        if len(channels) != 4:
            finish(1, f"utilization: vmb_top holds {len(channels)} channel instances, expected 4")
        x_low = max(min(box.xMin() for box in channels), core.xMin())
        x_high = min(max(box.xMax() for box in channels), core.xMax())
        y_low = max(min(box.yMin() for box in channels), core.yMin())
        y_high = min(max(box.yMax() for box in channels), core.yMax())
        band_area = max(0, x_high - x_low) * max(0, y_high - y_low) / float(dbu * dbu)
        free_area = core_area - band_area
    if free_area <= 0:
        finish(1, "utilization: the core has no area")
    return {
        "cells": cells,
        "cell_area_um2": cell_area,
        "sram_area_um2": sram_area,
        "core_area_um2": core_area,
        "channel_band_um2": band_area,
        "utilization_pct": 100.0 * (cell_area + sram_area) / free_area,
    }


def main():
    parser = argparse.ArgumentParser(description="Utilization of one level as the floorplan defines it.")
    parser.add_argument("level", choices=sorted(TARGET_PCT))
    parser.add_argument("database", help="floorplan or placed database (.odb), or a DEF read with the kit's LEFs")
    parser.add_argument("--min-pct", type=float, help="default the starting utilization less 1 point")
    parser.add_argument("--max-pct", type=float, help="default the starting utilization plus 1 point")
    args = parser.parse_args()

    # Six copies of the top set die cost, so a level well under its target fails too.
    low = args.min_pct if args.min_pct is not None else TARGET_PCT[args.level] - TOLERANCE_PCT
    high = args.max_pct if args.max_pct is not None else TARGET_PCT[args.level] + TOLERANCE_PCT
    figures = measure(load_block(args.database), args.level)
    for key, value in figures.items():
        print(f"{key:18s} {value:12.1f}" if isinstance(value, float) else f"{key:18s} {value:12d}")
    utilization = figures["utilization_pct"]
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"utilization {args.level}: {utilization:.1f}% against {low:.1f}% to {high:.1f}%: {verdict}")
    finish(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
