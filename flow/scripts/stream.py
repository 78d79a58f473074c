# Juazeiro-PSD layout stream

import os
import re
import subprocess
import sys
import time

import klayout.db as db

build = os.environ["BUILD"]
design = os.environ["DESIGN"]
top_name = os.environ["TOP"]
directory = f"{build}/final"
started = time.time()


def step(message):
    print(f"[{time.time() - started:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"STREAM FAIL: {message}", flush=True)
    sys.exit(1)


# read the routed DEF with every LEF by its full path
# A LEF named relative to the DEF's folder loses its vias with only a warning, so none is.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(os.environ["LAYER_MAP"])
config.lef_files = [os.path.abspath(path) for path in
                    [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
config.read_lef_with_def = False
layout = db.Layout()
layout.read(f"{directory}/{design}.def", options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in the DEF")
step(f"read the DEF, {top.child_instances()} instances in {top_name}")

# swap every cell's LEF view for its GDS
masters = {layout.cell(index).name for index in top.each_child_cell()}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_FILES"].split():
    layout.read(path)
    step(f"merged {path}")

# keep the design's tree only
streamed = db.Layout()
streamed.dbu = layout.dbu
chip = streamed.create_cell(top_name)
chip.copy_tree(top)
top = None
layout = None
step(f"copied the tree, {streamed.cells()} cells")

# check that every placed master has its layout
empty = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty() and cell.name in masters)
if empty:
    fail(f"{len(empty)} placed masters have no GDS: {' '.join(empty[:10])}")
hollow = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty() and cell.name not in masters)
if hollow:
    pattern = re.compile(os.environ["GDS_EMPTY_ALLOWED"])
    unexpected = [name for name in hollow if not pattern.fullmatch(name)]
    if unexpected:
        fail(f"{len(unexpected)} cells are empty: {' '.join(unexpected[:10])}")
    print(f"Empty cells inside the kit's macros, as shipped: {' '.join(hollow)}")
orphans = [cell.name for cell in streamed.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside the design tree: {' '.join(orphans[:10])}")
print(f"All {len(masters)} placed masters resolved")

# die outline from the DEF
die_layer = streamed.find_layer(189, 4)
if die_layer is None:
    fail("no die outline (189/4) in the DEF")
die = db.Region(chip.shapes(die_layer)).bbox()
if die.left != 0 or die.bottom != 0:
    fail(f"die outline {die.to_dtype(streamed.dbu)} does not start at the origin")
width = die.width() * streamed.dbu
height = die.height() * streamed.dbu
print(f"Die {width:.3f} x {height:.3f} um")

# make the kit's seal ring for this die
# The seal ring cell takes its width along y, so the two sizes are passed crossed.
seal_path = f"{directory}/sealring.gds"
environment = dict(os.environ, PDK="ihp-sg13g2",
                   KLAYOUT_PATH=f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.tech/klayout",
                   KLAYOUT_HOME=f"{directory}/klayout")
command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.environ["SEAL_RING_SCRIPT"],
           "-rd", f"width={height}", "-rd", f"height={width}", "-rd", f"output={seal_path}"]
result = subprocess.run(command, env=environment, capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(seal_path):
    print(result.stdout + result.stderr)
    fail("the kit's seal ring script failed")
seal = db.Layout()
seal.read(seal_path)
seal_top = seal.top_cell()
seal_top.flatten(True)
if seal_top.bbox() != die:
    fail(f"seal ring spans {seal_top.bbox().to_dtype(seal.dbu)}, not the die {die.to_dtype(streamed.dbu)}")
step("made the seal ring")

# put the seal ring's shapes flat into the design's cell
for index in seal.layer_indexes():
    target = streamed.layer(seal.get_info(index))
    chip.shapes(target).insert(seal_top.shapes(index))
edge_seal = streamed.find_layer(39, 0)
if edge_seal is None or chip.shapes(edge_seal).is_empty():
    fail("no EdgeSeal shapes after the merge")

# seal ring clear of every cell
inner = db.Region(chip.shapes(edge_seal)).merged().holes()
cells = db.Region()
for instance in chip.each_inst():
    cells.insert(instance.bbox())
outside = cells - inner
if not outside.is_empty():
    fail(f"{outside.count()} cell areas reach into the seal ring, first at {outside[0].bbox().to_dtype(streamed.dbu)}")
print(f"Seal ring inner edge {inner.bbox().to_dtype(streamed.dbu)}")

options = db.SaveLayoutOptions()
options.write_context_info = False
streamed.write(f"{directory}/{design}.unfilled.gds", options)
step(f"wrote {directory}/{design}.unfilled.gds")
