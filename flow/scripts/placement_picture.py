# Juazeiro-PSD placement picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition = sys.argv[1]
picture = sys.argv[2]
width = 700

# find the die and the placed SRAM types in the DEF
with open(definition) as text:
    content = text.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", content, re.MULTILINE)
corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content, re.MULTILINE)
if not units or not corners:
    print(f"PICTURE FAIL: no UNITS or DIEAREA line in {definition}")
    sys.exit(1)
die = db.DBox(*[int(value) / int(units.group(1)) for value in corners.groups()])
macros = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", content, re.MULTILINE)))
print(f"Die {die.width():.0f} x {die.height():.0f} um, {len(macros)} SRAM types")

# read only the outlines of the placed instances
kit = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref"
lefs = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
lefs += [f"{kit}/sg13g2_sram/lef/{macro}.lef" for macro in macros]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
# The kit's LEF names a foreign GDS cell for every macro, which leaves empty ghost cells
# unless the reader is told to build each macro from its LEF.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
# the reader option is a copy, so it is set back
options.lefdef_config = config
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# sort the instance boxes into pad ring, SRAMs and standard cells
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
picture_top = picture_layout.create_cell(top.name)
layers = {
    "die": picture_layout.layer(1, 0),
    "pads": picture_layout.layer(2, 0),
    "macros": picture_layout.layer(3, 0),
    "cells": picture_layout.layer(4, 0),
}
counts = dict.fromkeys(layers, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        kind = "macros"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pads"
    elif name.startswith("sg13g2_"):
        kind = "cells"
    else:
        continue
    picture_top.shapes(layers[kind]).insert(instance.bbox())
    counts[kind] += 1
picture_top.shapes(layers["die"]).insert(die)
print(f"Drew {counts['cells']} standard cells, {counts['macros']} SRAMs and {counts['pads']} pad ring cells")
if counts["cells"] == 0 or counts["macros"] == 0:
    print("PICTURE FAIL: no standard cells or no SRAMs in the placement")
    sys.exit(1)

# show each group in one solid colour
view = lay.LayoutView()
view.show_layout(picture_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
colours = {"die": 0x202020, "pads": 0xd070a0, "macros": 0x70b040, "cells": 0x606060}
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture_layout.get_info(layers[kind]).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = die.enlarged(20, 20)
view.zoom_box(frame)

# write the picture
if os.path.exists(picture):
    os.remove(picture)
height = round(width * frame.height() / frame.width())
view.save_image(picture, width, height)
if not os.path.exists(picture):
    print(f"PICTURE FAIL: no image written to {picture}")
    sys.exit(1)
print(f"Wrote {picture}, {width} x {height} pixels, {os.path.getsize(picture)} bytes")
