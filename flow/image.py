import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
with open(os.path.splitext(def_file)[0] + ".lefs") as listing:
    lef_files = listing.read().split()

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cell outlines and the metal above the rails: vias, labels and the dense M1 and M2 blur the picture at this size.
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source_name_(True)
    node.visible = name in ("M4", "M5", "M6", "M7", "M5.PIN", "M7.PIN", "OUTLINE")
    layers.next()

view.zoom_fit()
view.save_image(png_file, 900, int(900 * view.box().height() / view.box().width()))
print(f"image: {png_file}")
