# Juazeiro-PSD layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

directory = f"{os.environ['BUILD']}/final"
design = os.environ["DESIGN"]
width = int(os.environ["PICTURE_WIDTH"])

view = lay.LayoutView()
view.load_layout(f"{directory}/{design}.gds", False)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])

# hide the fill and the text layers, which only grey the picture over
hidden = 0
for layer in view.each_layer():
    if layer.source_datatype == 22 or layer.source_layer == 63:
        layer.visible = False
        hidden += 1
print(f"Hid {hidden} fill and text layers")

view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(f"{directory}/{design}.png", width, height)
if not os.path.exists(f"{directory}/{design}.png"):
    print("PICTURE FAIL: no image written")
    sys.exit(1)
print(f"Wrote {directory}/{design}.png, {width} x {height} pixels")
