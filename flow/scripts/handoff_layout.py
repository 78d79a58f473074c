# Juazeiro-PSD hand-off layout read back

import os
import re
import sys
import time

import klayout.db as db

directory = os.environ["HANDOFF"]
design = os.environ["DESIGN"]
top_name = os.environ["TOP"]
started = time.time()


def step(message):
    print(f"Readback: [{time.time() - started:5.1f} s] {message}", flush=True)


def fail(message):
    print(f"HANDOFF FAIL: {message}", flush=True)
    sys.exit(1)


# read the outline that the abstract gives
with open(f"{directory}/{design}.lef") as file:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", file.read(), re.M)
if size is None:
    fail(f"no SIZE line in {design}.lef")
width, height = float(size.group(1)), float(size.group(2))

# open the GDS and find its one top cell
layout = db.Layout()
try:
    layout.read(f"{directory}/{design}.gds")
except RuntimeError as error:
    fail(f"KLayout cannot read {design}.gds: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"{design}.gds has the top cells {tops}, not {top_name} alone")
top = layout.cell(top_name)
step(f"{design}.gds read, {layout.cells()} cells, top cell {top_name}")

# check the outline, seal ring and fill
box = top.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"{top_name} spans {box.width()} x {box.height()} um in the GDS and {width} x {height} um in the abstract")
seal = layout.find_layer(39, 0)
if seal is None or top.shapes(seal).is_empty():
    fail(f"no EdgeSeal shapes (39/0) in {top_name}")
fill = sum(top.shapes(index).size() for index in layout.layer_indexes() if layout.get_info(index).datatype == 22)
if fill == 0:
    fail(f"no fill shapes (datatype 22) in {top_name}")
step(f"{top_name} spans {box.width()} x {box.height()} um as in {design}.lef, "
     f"{top.shapes(seal).size()} seal ring shapes, {fill} fill shapes")
