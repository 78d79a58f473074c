#!/usr/bin/env python3
# Kit cell models for Icarus with delays

import os
import re
import sys

FLOP_DELAY_NS = 0.1
# the stagger delay cell at typical, 2 ns for five cells; DELAY_CELL_NS sets another corner's
DELAY_CELL_NS = float(os.environ.get("DELAY_CELL_NS", "0.4"))
PHYSICAL_CELLS = ("bondpad_",)


def fail(message):
    print(f"sim_cells: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def main():
    if len(sys.argv) < 2:
        fail("usage: sim_cells.py OUTPUT_DIR [NETLIST ...]")
    output_dir = sys.argv[1]
    netlists = sys.argv[2:]
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = read(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"))
    primitives = read(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"))

    # Delay every flop and latch output by 100 ps: with zero-delay Q, a flop
    # behind a deeper clock tree takes its neighbour's new value in Icarus.
    cells, flop_outputs = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);",
                                  rf"\1buf #({FLOP_DELAY_NS}) (\2, \3);", cells, flags=re.M)

    # give the stagger delay cell its delay
    def delay(match):
        return match.group(0).replace("buf (X, A);", f"buf #({DELAY_CELL_NS}) (X, A);")
    cells, delay_cells = re.subn(r"^module sg13g2_dlygate4sd3_1 .*?^endmodule", delay,
                                 cells, flags=re.M | re.S)
    if flop_outputs < 14 or delay_cells != 1 or "buf (Q, int_fwire_IQ);" in cells:
        fail("the kit model has changed, delays not applied")

    # Bond pads have no model: stand-ins with bare inout pins, which drive nothing
    known = module_names(cells)
    for path in [os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]:
        known |= module_names(read(path))
    for name in os.listdir(os.path.join(kit, "sg13g2_sram", "verilog")):
        known.add(name.split(".")[0])
    stubs = {}
    for netlist in netlists:
        text = read(netlist)
        known |= module_names(text)
        for cell, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if cell in known or cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if not any(cell.startswith(prefix) for prefix in PHYSICAL_CELLS):
                fail(f"{netlist}: no model for {cell}")
            stubs.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", body))

    os.makedirs(output_dir, exist_ok=True)
    target = os.path.join(output_dir, "sg13g2_stdcell_sim.v")
    with open(target, "w") as handle:
        handle.write(cells)
        handle.write(primitives)
        for cell, pins in sorted(stubs.items()):
            handle.write(f"\nmodule {cell} ({', '.join(sorted(pins))});\n")
            for pin in sorted(pins):
                handle.write(f"  inout {pin};\n")
            handle.write("endmodule\n")
    if stubs:
        print(f"sim_cells: empty models for {' '.join(sorted(stubs))}", file=sys.stderr)
    print(target)


if __name__ == "__main__":
    main()
