# Juazeiro-PSD density fill

import os
import sys
import time

import klayout.db as db

build = os.environ["BUILD"]
design = os.environ["DESIGN"]
directory = f"{build}/final"
started = time.time()


def step(message):
    print(f"[{time.time() - started:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"FILL FAIL: {message}", flush=True)
    sys.exit(1)


layout = db.Layout()
layout.read(f"{directory}/{design}.unfilled.gds")
top = layout.cell(os.environ["TOP"])
if top is None:
    fail(f"no cell {os.environ['TOP']} in the streamed layout")
dbu = layout.dbu
step("read the streamed layout")


def units(microns):
    return int(round(microns / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# fill area inside the seal ring, clear of its Activ by Seal.b
edge_seal = db.Region(top.shapes(layer(39))).merged()
inside = edge_seal.holes().sized(-units(5.0))
die = top.bbox()

# Macros and pads are kept out whole on each layer that they draw, and standard cells are
# flattened so that fill can go over them on the layers they leave free.
macros = {instance.cell_index for instance in top.each_inst()
          if layout.cell(instance.cell_index).bbox().height() > units(20)}
print(f"Kept out whole: {' '.join(sorted(layout.cell(index).name for index in macros))}")


# drawn shapes of one layer, macros by their outline on it
def obstacles(number, datatype=0):
    index = layer(number, datatype)
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells(list(macros))
    found = db.Region(iterator)
    for instance in top.each_inst():
        if instance.cell_index in macros:
            box = instance.bbox(index)
            if not box.empty():
                found.insert(box)
    return found


# estimate a layer's density, drawn and fill, from each master's area and the design's own shapes
def area_of(cell, index, cache={}):
    key = (cell.cell_index(), index)
    if key not in cache:
        cache[key] = db.Region(cell.begin_shapes_rec(index)).merged().area()
    return cache[key]


def density(number):
    drawn = layer(number)
    total = db.Region(top.shapes(drawn)).merged().area() + db.Region(top.shapes(layer(number, 22))).area()
    for instance in top.each_inst():
        total += area_of(layout.cell(instance.cell_index), drawn) * instance.size()
    return total / (die.width() * die.height())


# place boxes of a pattern on a grid over a region, flat into the design's cell
# Every box lies on the manufacturing grid, since the steps are multiples of 5 nm.
scratch = layout.create_cell("fill_scratch")


def fill(region, shapes, pitch_x, pitch_y, footprint=None, origin=(0, 0)):
    pattern = layout.create_cell("fill_pattern")
    for index, box in shapes:
        pattern.shapes(index).insert(db.Box(units(box[0]), units(box[1]), units(box[2]), units(box[3])))
    if footprint is None:
        footprint = (0, 0, pitch_x, pitch_y)
    scratch.fill_region(region, pattern.cell_index(), db.Box(*[units(value) for value in footprint]),
                        db.Vector(units(pitch_x), 0), db.Vector(0, units(pitch_y)),
                        db.Point(units(origin[0]), units(origin[1])),
                        None, db.Vector(), None, db.Box())
    placed = {}
    last_placed.clear()
    for index, box in shapes:
        # a copy, since a region read from a cell follows it and the cell is cleared below
        last_placed[index] = db.Region()
        last_placed[index].insert(scratch.begin_shapes_rec(index))
        top.shapes(index).insert(last_placed[index])
        placed[index] = last_placed[index].count()
    scratch.clear()
    pattern.delete()
    return placed


# the shapes of the last fill call, by layer
last_placed = {}


# Activ and GatPoly fill, never over a cell
# Each GatPoly square covers an Activ square with 0.2 um all round (GFil.j 0.18), as in the kit's
# own pattern. Activ keeps 1.6 um and GatPoly 1.4 um from every cell outline (AFil.i 1.5,
# GFil.d and GFil.e 1.1).
cells = db.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
# the core: the box round the standard cells
core = db.Region(db.Region([instance.bbox() for instance in top.each_inst()
                            if instance.cell_index not in macros]).bbox())
device_area = inside - cells.sized(units(1.0))
activ_fill = layer(1, 22)
poly_fill = layer(5, 22)
large = fill(device_area, [(poly_fill, (0.425, 0.425, 5.225, 5.225)), (activ_fill, (0.625, 0.625, 5.025, 5.025))], 5.65, 5.65)
left = device_area - db.Region(top.shapes(poly_fill)).sized(units(0.45))
small = fill(left, [(poly_fill, (0.4, 0.4, 2.8, 2.8)), (activ_fill, (0.6, 0.6, 2.6, 2.6))], 3.2, 3.2)
step(f"Activ and GatPoly fill: {large[activ_fill]} squares and {small[activ_fill]} small ones")

# metal fill, squares sized to bring each layer to 45%, and small ones in what is left
# Fill keeps at least 1.1 um from other metal (MFil.c is 0.42) and 1.2 um between squares, and the
# aim stays clear of the 35% and 60% global limits (Mn.j, Mn.k) on either side. Squares of 3 um
# at least keep the core's 800 um windows above 25% (MFil.h), unless that would pass 55% overall.
# Metal1 gets the largest squares, since the estimate counts the rails twice.
target = 0.45
for name, number in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    before = density(number)
    if before >= target:
        step(f"{name}: {100.0 * before:.1f}% drawn, no fill")
        continue
    blocked = obstacles(number) + obstacles(number, 2)
    area = inside - blocked.sized(units(0.5))
    index = layer(number, 22)
    pitch = 5.0
    fraction = area.area() / (die.width() * die.height())
    side = min(max(round(pitch * ((target - before) / fraction) ** 0.5, 1), 3.0), pitch - 1.2)
    while side > 1.6 and before + (side / pitch) ** 2 * fraction > 0.55:
        side = round(side - 0.1, 1)
    if number == 8:
        side = pitch - 1.2
    margin = (pitch - side) / 2
    large = fill(area, [(index, (margin, margin, margin + side, margin + side))], pitch, pitch)[index]

    # Metal1 strips between the rails of each row, which are 3.78 um apart from y = 0, with
    # 0.45 um to other metal
    if number == 8:
        strip = (0.0, 0.0, 1.0, 2.44)
        left = inside - (blocked + db.Region(top.shapes(index))).sized(units(0.45))
        rows = fill(left, [(index, strip)], 1.45, 3.78, strip, (0.0, 0.67))[index]
        step(f"Metal1 fill in the rows: {rows} strips")

    left = area - db.Region(top.shapes(index)).sized(units(1.2))
    small = fill(left, [(index, (0.6, 0.6, 2.2, 2.2))], 3.2, 3.2)[index]

    # fine fill between the routed wires of the core
    # Between the core's wires the squares above found little room: on run pass2 the 800 um
    # windows over the logic held 13 to 24% of Metal2, 17 to 24% of Metal3 and Metal4 and 20 to
    # 24% of Metal5 (MFil.h asks 25%), and Metal2 31% over the die (M2.j asks 35%). Strips and
    # squares of the smallest fill width (1.0 um, MFil.a1) go into the gaps, 0.43 um from metal
    # and from other fill (MFil.b and MFil.c are 0.42), the squares on four offset grids. Metal1
    # is left out: it is over 55%.
    fine = 0
    if number != 8:
        region = core & inside
        near = region.sized(units(1.0))
        gaps = region - ((blocked & near) + (db.Region(top.shapes(index)) & near)).sized(units(0.43))
        for pattern, pitch_x, pitch_y, origin in [
                ((0.0, 0.0, 4.0, 1.0), 4.43, 1.43, (0.0, 0.0)), ((0.0, 0.0, 1.0, 4.0), 1.43, 4.43, (0.0, 0.0)),
                ((0.0, 0.0, 1.0, 1.0), 1.43, 1.43, (0.0, 0.0)), ((0.0, 0.0, 1.0, 1.0), 1.43, 1.43, (0.715, 0.0)),
                ((0.0, 0.0, 1.0, 1.0), 1.43, 1.43, (0.0, 0.715)), ((0.0, 0.0, 1.0, 1.0), 1.43, 1.43, (0.715, 0.715))]:
            fine += fill(gaps, [(index, pattern)], pitch_x, pitch_y, pattern, origin)[index]
            gaps -= last_placed[index].sized(units(0.43))
    step(f"{name} fill: {large} squares of {side:.1f} um, {small} small ones and {fine} fine shapes, "
         f"{100.0 * density(number):.1f}%")

# top metal fill, 5 x 10 um with 3.05 um between (TM1Fil.b and TM2Fil.b at 3.0 gave the kit's
# own fill random markers)
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    blocked = obstacles(number) + obstacles(number, 2)
    area = inside - blocked.sized(units(1.6))
    index = layer(number, 22)
    placed = fill(area, [(index, (1.525, 1.525, 6.525, 11.525))], 8.05, 13.05)
    step(f"{name} fill: {placed[index]} shapes")
scratch.delete()


print("Density, drawn and fill over the die:")
for name, number in [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                     ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]:
    print(f"  {name:10s} {100.0 * density(number):6.2f}%")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(f"{directory}/{design}.gds", options)
step(f"wrote {directory}/{design}.gds")
