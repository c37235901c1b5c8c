import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# UNITS
# Each unit's cells get a colour of their own, and a unit that repeats (a bank pair, a port) shares it across
# its copies. Macros are drawn as outlines.
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#7f7f7f", "#aec7e8", "#ffbb78", "#98df8a", "#ff9896", "#c5b0d5", "#c49c94"]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
die = None
for line in open(boxes_file):
    unit, kind, *coordinates = line.rstrip("\n").split("\t")
    box = db.DBox(*[float(value) for value in coordinates])
    if kind == "die":
        die = box
        continue
    family = "macro" if kind == "macro" else unit.split("[")[0].split(".")[-1]
    if family not in layers:
        layers[family] = layout.layer(len(layers) + 1, 0, family)
    shape = db.DPath([db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom), db.DPoint(box.right, box.top),
                      db.DPoint(box.left, box.top), db.DPoint(box.left, box.bottom)], 0.2) if kind == "macro" else box
    top.shapes(layers[family]).insert(shape)
outline = layout.layer(0, 0, "die")
top.shapes(outline).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.right, die.bottom),
                                     db.DPoint(die.right, die.top), db.DPoint(die.left, die.top),
                                     db.DPoint(die.left, die.bottom)], 0.2))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
cellview = view.cellview(view.create_layout(False))
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
view.add_missing_layers()
nodes = view.begin_layers()
index = 0
while not nodes.at_end():
    node = nodes.current()
    colour = "#000000" if node.source_name_(True) in ("die", "macro") else palette[index % len(palette)]
    if node.source_layer_(True) != 0:
        index += 1
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    nodes.next()
view.max_hier()
view.zoom_box(die)
width = 900
view.save_image(png_file, width, int(width * die.height() / die.width()))
print(f"image: {png_file}")
