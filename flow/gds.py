import os
import sys
import klayout.db as kdb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["LEVEL"]
vts = ["L", "R"]

# LAYOUT FROM THE DEF
# The platform's technology file gives the layer map. Its LEF paths are relative and would be taken from the DEF's
# folder, where the vias would then be lost with only a warning, so every LEF is named here by its full path.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts] + \
    os.environ.get("FLOW_MACRO_LEFS", "").split()
layout = kdb.Layout()
layout.read(os.path.splitext(os.environ["FLOW_INPUT"])[0] + ".def", options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in the DEF beside {os.environ['FLOW_INPUT']}")

# CELL LAYOUTS
# Each standard cell keeps its own layout from the kit's GDS and is placed as an instance.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
for path in os.environ.get("FLOW_MACRO_GDS", "").split():
    layout.read(path)

# CHECKS
# Every cell under the top must have a layout, but for the macros named as having none, and nothing may be left
# outside the top.
allowed_empty = os.environ.get("FLOW_EMPTY_CELLS", "").split()
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.parent_cells() > 0
               and cell.name not in allowed_empty)
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout: {', '.join(empty[:10])}")

output = kdb.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: cells outside the top: {', '.join(orphans[:10])}")

instances = sum(1 for _ in output_top.each_inst())
save_options = kdb.SaveLayoutOptions()
save_options.format = "GDS2"
# Without timestamps the same layout always gives the same file.
save_options.gds2_write_timestamps = False
output.write(os.environ["FLOW_OUTPUT"], save_options)
print(f"gds: {design} with {instances} instances of {output.cells() - 1} cells")
