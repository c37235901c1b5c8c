import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# UNITS
# Each unit's cells get a colour of their own, and a unit that repeats (a bank pair, a port) shares it across
# its copies. Macros are drawn as outlines, thin for an SRAM and thick for a channel.
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#7f7f7f", "#aec7e8", "#ffbb78", "#98df8a", "#ff9896", "#c5b0d5", "#c49c94"]
macro_names = {"fakeram_256x64": "SRAM", "vmb_channel": "channel"}
unit_names = {"top": "top-level cells", "g_bank": "bank pairs", "g_port": "channel ports"}
die = None
cells = {}
macros = {}
for line in open(boxes_file):
    unit, kind, *coordinates = line.rstrip("\n").split("\t")
    box = db.DBox(*[float(value) for value in coordinates])
    if kind == "die":
        die = box
    elif kind == "macro":
        macros.setdefault(unit, []).append(box)
    else:
        family = unit.replace("\\", "").split("[")[0].split(".")[-1]
        cells.setdefault(family, []).append(box)


def label(family):
    if family in unit_names:
        return unit_names[family]
    return family.removeprefix("u_").removeprefix("g_").replace("_", " ")


legend = [label(family) for family in cells] + [macro_names.get(master, master) for master in macros]

# SCALE
# The PNG is 900 pixels wide with letters 14 pixels high, legible at that size. The legend is one column right of
# the die, and the picture grows taller than the die only if the legend needs it.
width = 900
letter = 14
margin = letter
line_height = 1.5 * letter
swatch = 0.8 * letter
font = db.TextGenerator.default_generator()
layout_dbu = 0.001
text_width = max(font.text(text, layout_dbu, letter / font.dheight()).bbox().width() for text in legend)
legend_width = swatch + 0.5 * letter + text_width * layout_dbu
pixel = die.width() / (width - 3 * margin - legend_width)
legend_height = len(legend) * line_height * pixel
picture = db.DBox(die.left - margin * pixel, min(die.bottom, die.top - legend_height) - margin * pixel,
                  die.left + (width - margin) * pixel, die.top + margin * pixel)

# SHAPES
layout = db.Layout()
layout.dbu = layout_dbu
top = layout.create_cell("placement")


def outline(box, thickness):
    return db.DPath([db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom), db.DPoint(box.right, box.top),
                     db.DPoint(box.left, box.top), db.DPoint(box.left, box.bottom)], thickness)


def shape(box, thickness):
    return box if thickness is None else outline(box, thickness)


colours = {0: "#000000", len(legend) + 1: "#000000"}
thicknesses = []
for index, family in enumerate(cells):
    colours[index + 1] = palette[index % len(palette)]
    thicknesses.append(None)
for master in macros:
    colours[len(thicknesses) + 1] = "#000000"
    thicknesses.append((3 if macro_names.get(master) == "channel" else 1) * pixel)
for index, boxes in enumerate(list(cells.values()) + list(macros.values())):
    layer = layout.layer(index + 1, 0, legend[index])
    for box in boxes:
        top.shapes(layer).insert(shape(box, thicknesses[index]))
top.shapes(layout.layer(0, 0, "die")).insert(outline(die, pixel))

# LEGEND
text_layer = layout.layer(len(legend) + 1, 0, "legend")
for index, text in enumerate(legend):
    x = die.right + margin * pixel
    y = die.top - ((index + 1) * line_height - (line_height - swatch) / 2) * pixel
    square = db.DBox(x, y, x + swatch * pixel, y + swatch * pixel)
    top.shapes(layout.layer(index + 1, 0, text)).insert(shape(square, thicknesses[index]))
    letters = font.text(text, layout_dbu, letter * pixel / font.dheight())
    top.shapes(text_layer).insert(letters.moved(round((x + (swatch + 0.5 * letter) * pixel) / layout_dbu),
                                                round(y / layout_dbu)))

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
while not nodes.at_end():
    node = nodes.current()
    colour = colours[node.source_layer_(True)]
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    nodes.next()
view.max_hier()
view.zoom_box(picture)
view.save_image(png_file, width, round(width * picture.height() / picture.width()))
print(f"image: {png_file}")
