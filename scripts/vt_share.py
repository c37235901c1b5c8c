import argparse
import os
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SRAM|SL|L|R)\s+\S+\s*\(", re.MULTILINE)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
SLVT_LIMIT_PCT = 25.0


def finish(code, message=None):
    """Leave with this code: openroad -python turns every SystemExit into 1."""
    if message:
        print(message, file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def count_netlist(path):
    with open(path) as stream:
        text = stream.read()
    counts = Counter()
    for base, flavour in CELL.findall(text):
        if not PHYSICAL_ONLY.match(base):
            counts[FLAVOURS[flavour]] += 1
    return counts


def count_database(path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from utilization import load_block
    counts = Counter()
    for inst in load_block(path).getInsts():
        match = re.match(r"^(\w+)_ASAP7_75t_(SRAM|SL|L|R)$", inst.getMaster().getName())
        if match and not PHYSICAL_ONLY.match(match.group(1)):
            counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold voltage among a level's standard cells.")
    parser.add_argument("design", help="netlist (.v), or database (.odb, .def) under openroad -python")
    parser.add_argument("--max-slvt-pct", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        finish(1, f"vt_share: no such file {args.design}")
    counts = count_netlist(args.design) if args.design.endswith(".v") else count_database(args.design)
    total = sum(counts.values())
    if total == 0:
        finish(1, f"vt_share: no kit cells found in {args.design}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"SLVT share of {total} cells: {share:.1f}% against at most {args.max_slvt_pct:.0f}%: {verdict}")
    finish(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
