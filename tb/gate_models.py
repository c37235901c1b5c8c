#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def fail(message):
    print(f"gate_models: {message}: FAIL")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: gate_models.py NETLIST CELL_DIR SEQUENTIAL_MODELS OUT_DIR")
netlist, cell_dir, sequential, out = (Path(argument) for argument in sys.argv[1:])
for path in (netlist, sequential):
    if not path.is_file():
        fail(f"missing file {path}")
out.mkdir(parents=True, exist_ok=True)

# NETLIST COPY
# The kit ships cell models for RVT only, so LVT and SLVT cells are renamed to their RVT twins, which keeps the
# function and drops only the threshold voltage.
text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist.read_text())
(out / "netlist.v").write_text(text)
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", text, re.M))
if not used:
    fail(f"{netlist} instantiates no ASAP7 cell")

# CELL MODELS
# Combinational cells are taken from the kit's files without their specify blocks. Sequential cells come from
# our own models, because the kit describes them with UDP tables.
own = set(re.findall(r"^module (\w+)", sequential.read_text(), re.M))
own |= set(re.findall(r"^`VMB_ICG_MODEL\((\w+)\)", sequential.read_text(), re.M))
kit = {}
for path in sorted(cell_dir.glob("asap7sc7p5t_*_RVT_*.v")):
    if "_SEQ_" in path.name:
        continue
    for match in re.finditer(r"^module (\w+)\b.*?^endmodule", path.read_text(), re.M | re.S):
        kit[match.group(1)] = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.M | re.S)
if not kit:
    fail(f"no ASAP7 cell models under {cell_dir}")

missing = sorted(cell for cell in used if cell not in own and cell not in kit)
if missing:
    fail(f"no model for {len(missing)} cells: {' '.join(missing)}")
models = [kit[cell] for cell in sorted(used) if cell not in own]
(out / "cells.v").write_text("\n".join(models) + "\n")
print(f"gate_models: {len(used)} cell types in {netlist}, {len(models)} from the kit, {len(used) - len(models)} own")
