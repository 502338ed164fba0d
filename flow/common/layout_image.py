# Layout picture
#
# Run as: klayout -zz -r flow/common/layout_image.py -rd design=DEF -rd lefs="A.lef B.lef" -rd png=OUT.png
#         [-rd lyp=LAYERS.lyp] [-rd width=2000]

import sys

import pya

# Read the DEF over its LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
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
view.set_config("cell-box-visible", "false")
index = view.load_layout(design, options)
if "lyp" in globals() and lyp:
    view.load_layer_props(lyp)
# Drop the names, which hide the cells at this scale
layout = view.cellview(index).layout()
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        texts = [shape for shape in cell.shapes(layer).each(pya.Shapes.STexts)]
        for shape in texts:
            cell.shapes(layer).erase(shape)

view.max_hier()
view.zoom_fit()

# Save it
size = int(globals().get("width", 2000))
box = view.cellview(index).cell.dbbox()
height = max(200, int(size * box.height() / max(box.width(), 1e-9)))
view.save_image(png, size, height)
print(f"layout_image: wrote {png} ({size} x {height})")
sys.stdout.flush()
