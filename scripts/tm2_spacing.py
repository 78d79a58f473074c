#!/usr/bin/env python3
# TopMetal2 wide-line spacing (the kit's TM2.bR)

import os
import shutil
import subprocess
import sys

import klayout.db as db

BUILD = os.environ.get("CHECK_BUILD", "build/scripts/tm2_spacing")
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
REPORT_LIMIT = 40


def fail(message):
    print(f"FAIL tm2_spacing: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"tm2_spacing: {message}", flush=True)


def from_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, one expected")
    top = tops[0]
    step(f"{path}: top cell {top.name}, flattening TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    lines = db.Region()
    inductor = db.Region()
    for target, (layer, datatype) in ((lines, TOPMETAL2), (inductor, INDUCTOR)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            target.insert(top.begin_shapes_rec(index))
    return lines - inductor, layout.dbu


def from_odb(path):
    # dump the database's TopMetal2 wires and special wires as rectangles in database units
    if shutil.which("openroad") is None:
        fail("openroad not found")
    os.makedirs(BUILD, exist_ok=True)
    dump = f"{BUILD}/topmetal2.txt"
    with open(f"{BUILD}/dump.tcl", "w") as script:
        script.write(f"""read_db {path}
set block [ord::get_db_block]
set out [open {dump} w]
puts $out "dbu [$block getDbUnitsPerMicron]"
foreach net [$block getNets] {{
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{![$box isVia] && [[$box getTechLayer] getName] == "TopMetal2"}} {{
        puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }}
    }}
  }}
  set wire [$net getWire]
  if {{$wire != "NULL"}} {{
    foreach box [$wire getGeometry] {{
      if {{![$box isVia] && [[$box getTechLayer] getName] == "TopMetal2"}} {{
        puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }}
    }}
  }}
}}
close $out
""")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", f"{BUILD}/dump.tcl"],
                         capture_output=True, text=True)
    with open(f"{BUILD}/dump.log", "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.isfile(dump):
        fail(f"openroad could not read {path}, see {BUILD}/dump.log")
    lines = db.Region()
    dbu = None
    with open(dump) as handle:
        for row in handle:
            fields = row.split()
            if fields[0] == "dbu":
                dbu = 1.0 / float(fields[1])
            else:
                lines.insert(db.Box(*(int(field) for field in fields)))
    if dbu is None:
        fail(f"no database unit in {dump}")
    step(f"{path}: {lines.count()} TopMetal2 rectangles from wires and special wires")
    return lines, dbu


def main():
    if len(sys.argv) != 2:
        fail("usage: tm2_spacing.py LAYOUT.gds|LAYOUT.odb")
    path = sys.argv[1]
    if not os.access(path, os.R_OK):
        fail(f"{path} not readable")
    if path.endswith(".odb"):
        lines, dbu = from_odb(path)
    elif path.endswith((".gds", ".gds.gz", ".oas")):
        lines, dbu = from_gds(path)
    else:
        fail(f"{path} is neither a GDS nor a database")
    lines.merge()
    if lines.is_empty():
        fail(f"no TopMetal2 in {path}")

    # Wide parts survive a shrink by half the width and grow back, as in the
    # kit's deck; the check then runs from every line to those parts.
    half = int(round(WIDE_UM / 2.0 / dbu))
    wide = lines.sized(-half).sized(half)
    step(f"{lines.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDE_UM} um")
    if wide.is_empty():
        step(f"no TopMetal2 line is wider than {WIDE_UM} um")
    run = int(round(RUN_UM / dbu)) + 1
    space = int(round(SPACE_UM / dbu))
    pairs = lines.separation_check(wide, space, False, db.Region.Projection, None, run, None)

    violations = []
    for pair in pairs.each():
        box = pair.bbox()
        gap = pair.distance() * dbu
        run_length = max(pair.first.length(), pair.second.length()) * dbu
        violations.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu, gap, run_length))
    violations.sort()
    for left, bottom, right, top, gap, run_length in violations[:REPORT_LIMIT]:
        step(f"violation at ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}) um: "
             f"{gap:.2f} um apart beside a line wider than {WIDE_UM} um, edges of {run_length:.1f} um")
    if len(violations) > REPORT_LIMIT:
        step(f"{len(violations) - REPORT_LIMIT} more violations, not listed")

    figure = (f"{len(violations)} places where TopMetal2 lines run more than {RUN_UM:.0f} um beside a line "
              f"wider than {WIDE_UM:.0f} um closer than {SPACE_UM:.0f} um")
    if violations:
        fail(figure)
    print(f"PASS tm2_spacing: {figure}", flush=True)


if __name__ == "__main__":
    main()
