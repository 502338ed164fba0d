# Layout picture
#
# Run as: klayout -zz -r flow/common/layout_image.py -rd design=DEF -rd lefs="A.lef B.lef" -rd png=OUT.png
#         [-rd lyp=LAYERS.lyp] [-rd width=2000]

import os
import sys

import pya

# Cells taller than this are drawn as macros
MACRO_HEIGHT = 20.0

# Read the DEF over its LEFs
# The reader looks for relative LEF paths beside the DEF, and takes a macro with a FOREIGN
# cell for an empty ghost unless told to draw its LEF geometry.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"
config.produce_placement_blockages = True
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.placement_blockage_layer = "PLACEMENT_BLK (1/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Drop the instance frames and their name labels, which hide the cells at this scale
view.set_config("inst-visible", "false")
view.set_config("min-inst-label-size", "1000000")
index = view.load_layout(design, options)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Move the die's and the macros' outlines to layers of their own
outline = layout.find_layer(pya.LayerInfo(0, 0, "OUTLINE"))
die_layer = layout.layer(pya.LayerInfo(1001, 0, "DIE"))
macro_layer = layout.layer(pya.LayerInfo(1000, 0, "MACRO"))
if outline is not None:
    top.shapes(die_layer).insert(top.shapes(outline))
    top.shapes(outline).clear()
macros = 0
for inst in top.each_inst():
    box = inst.dbbox()
    if box.height() > MACRO_HEIGHT:
        top.shapes(macro_layer).insert(box)
        macros += 1
        if outline is not None:
            inst.cell.shapes(outline).clear()

# Show the cells, the macros, the blockages and the die edge only
if "lyp" in globals() and lyp:
    view.load_layer_props(lyp)
else:
    view.clear_layers()
    styles = [
        ("1/0@1", "#e8e8e8", "#c0c0c0", 1),
        ("0/0@1", "#3060a0", "#3060a0", 0),
        ("1000/0@1", "#f0c080", "#805020", 0),
        ("1001/0@1", "#ffffff", "#000000", 1),
    ]
    for source, fill, frame, dither in styles:
        layer = pya.LayerPropertiesNode()
        layer.source = source
        layer.fill_color = int(fill[1:], 16)
        layer.frame_color = int(frame[1:], 16)
        layer.dither_pattern = dither
        layer.width = 1
        view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()

# Save it
size = int(globals().get("width", 2000))
box = top.dbbox()
height = max(200, int(size * box.height() / max(box.width(), 1e-9)))
view.save_image(png, size, height)
print(f"layout_image: wrote {png} ({size} x {height}), {macros} macros")
sys.stdout.flush()
