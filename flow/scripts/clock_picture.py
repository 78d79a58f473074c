# Juazeiro-PSD clock tree picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

nets = sys.argv[1]
picture = sys.argv[2]
width = 1400

# read the outlines and the driver-to-load lines
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock_tree")
kinds = ("core", "macro", "leaf", "tree", "repeater")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
counts = dict.fromkeys(kinds, 0)
core = None
with open(nets) as text:
    for line in text:
        fields = line.split()
        if not fields or fields[0] not in layers:
            print(f"PICTURE FAIL: unreadable line '{line.strip()}' in {nets}")
            sys.exit(1)
        kind = fields[0]
        values = [float(value) for value in fields[1:5]]
        if kind in ("core", "macro"):
            box = db.DBox(*values)
            top.shapes(layers[kind]).insert(box)
            if kind == "core":
                core = box
        else:
            start, end = db.DPoint(values[0], values[1]), db.DPoint(values[2], values[3])
            # draw each connection as an L, horizontal first, as the router would run Metal5
            corner = db.DPoint(end.x, start.y)
            path_width = 1.0 if kind == "leaf" else 4.0
            top.shapes(layers[kind]).insert(db.DPath([start, corner, end], path_width))
        counts[kind] += 1
if core is None or not counts["macro"] or not (counts["leaf"] + counts["tree"]):
    print(f"PICTURE FAIL: no core, macro or clock net in {nets}")
    sys.exit(1)
print("Drew " + ", ".join(f"{counts[kind]} {kind}" for kind in kinds))

# colour the layers: macros green, leaf nets grey, tree nets blue, repeater nets red
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
colours = {"core": 0x202020, "macro": 0x70b040, "leaf": 0xc8c8c8, "tree": 0x2050d0, "repeater": 0xd03020}
for kind in kinds:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "core" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = core.enlarged(20, 20)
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
