#!/usr/bin/env python3
# Scan shift simulation through the eight chains

import argparse
import os
import re
import shutil
import subprocess
import sys

CHAINS = 8
BUILD = os.environ.get("CHECK_BUILD", "build/scripts/scan_shift")
BENCH = "tests/scan_shift_tb.sv"
STAGGER_CELL = "sg13g2_dlygate4sd3_1"
SRAMS = 13
SRAM_ENABLE = re.compile(r"[AB]_(BIST_)?(MEN|WEN|REN)|[AB]_BIST_EN")
SRAM_CLOCK = re.compile(r"[AB]_(BIST_)?CLK")
# the output of each group's core clock mux and of the event clock mux
CLOCK_ROOTS = [rf"u_core\.u_clock_reset\.g_core\[{group}\]\.u_mux\.u_cell" for group in range(4)] \
              + [r"u_core\.u_clock_reset\.u_evt\.u_cell"]


def fail(message):
    print(f"FAIL scan_shift: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"scan_shift: {message}", flush=True)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{what} {path} not readable: {error.strerror}")


def plain(name):
    return name.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default="build/juazeiro/scan/juazeiro.odb")
    parser.add_argument("chains", nargs="?", default="build/juazeiro/scan/chains.rpt")
    parser.add_argument("--seed", type=int, default=1)
    # tie one macro enable to a scan flop's output instead of its wrapper's gating, to see the SRAM watch fail
    parser.add_argument("--free-enable", metavar="INSTANCE/PIN")
    args = parser.parse_args()

    # check tools and inputs
    for tool in ("iverilog", "vvp", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    if not os.path.isfile(BENCH):
        fail(f"{BENCH} not found (run from the repository root)")
    if not os.access(args.design, os.R_OK):
        fail(f"{args.design} not readable")
    report = read(args.chains, "chain report")
    os.makedirs(BUILD, exist_ok=True)

    # write a netlist from a database
    netlist_path = args.design
    if args.design.endswith(".odb"):
        netlist_path = f"{BUILD}/netlist.v"
        step(f"writing {netlist_path} from {args.design}")
        with open(f"{BUILD}/write_netlist.tcl", "w") as script:
            script.write(f"read_db {args.design}\nwrite_verilog {netlist_path}\n")
        written = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", f"{BUILD}/write_netlist.tcl"],
                                 capture_output=True, text=True)
        if written.returncode != 0 or not os.path.isfile(netlist_path):
            fail(f"no netlist written from {args.design}: {(written.stdout + written.stderr).strip()[-300:]}")
    netlist = read(netlist_path, "netlist")

    # scan flops and stagger cells of the netlist
    step(f"reading {netlist_path}")
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist, re.M)
    scan_flops = {plain(name) for cell, name in instances if cell.startswith("sg13g2_sdf")}
    if not scan_flops:
        fail(f"{netlist_path} holds no scan flop")
    stagger = {}
    for cell, name in instances:
        match = re.search(r"g_stagger\[(\d+)\]", plain(name))
        if cell == STAGGER_CELL and match:
            stagger[int(match.group(1))] = stagger.get(int(match.group(1)), 0) + 1
    if sorted(stagger) != [1, 2, 3]:
        fail(f"stagger delay lines not found in the netlist ({stagger or 'no cells'})")
    step(f"{len(scan_flops)} scan flops, stagger delay lines of "
         + ", ".join(f"{stagger[group]} cells" for group in sorted(stagger)))

    # Read the stitching report: a line a chain with chain, group, length,
    # first and last flop, under a header and above the balance lines.
    step(f"reading {args.chains}")
    chains = {}
    first_flops = {}
    for line in report.splitlines():
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        if len(fields) != 5 or not fields[1].isdigit() or not fields[2].isdigit():
            fail(f"unreadable chain line: {line.strip()}")
        chain, group, length = int(fields[0]), int(fields[1]), int(fields[2])
        for end in fields[3:]:
            if plain(end) not in scan_flops:
                fail(f"chain {chain} ends on {end}, which is no scan flop of the netlist")
        if chain in chains:
            fail(f"chain {chain} is listed twice")
        chains[chain] = (group, length)
        first_flops[chain] = plain(fields[3])
    if sorted(chains) != list(range(CHAINS)):
        fail(f"expected chains 0 to {CHAINS - 1} in {args.chains}, found {sorted(chains)}")
    lengths = [chains[chain][1] for chain in range(CHAINS)]
    if sum(lengths) != len(scan_flops):
        fail(f"the chains hold {sum(lengths)} flops and the netlist {len(scan_flops)}")
    step("chain lengths " + " ".join(str(length) for length in lengths)
         + ", groups " + " ".join(str(chains[chain][0]) for chain in range(CHAINS)))

    # find the SRAM macros and their enable and clock pins
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    macros = sorted(set(cell for cell, name in instances if cell.startswith("RM_IHPSG13_")))
    macro_instances = [(cell, name) for cell, name in instances if cell in macros]
    if len(macro_instances) != SRAMS:
        fail(f"expected {SRAMS} SRAM macros in the netlist, found {len(macro_instances)}")
    watched_pins = {}
    for macro in macros:
        model = read(os.path.join(sram, f"{macro}.v"), "macro model")
        inputs = re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", model, re.M)
        enables = [pin for pin in inputs if SRAM_ENABLE.fullmatch(pin)]
        clocks = [pin for pin in inputs if SRAM_CLOCK.fullmatch(pin)]
        if "A_MEN" not in enables or "A_CLK" not in clocks:
            fail(f"no A_MEN or A_CLK input found in the model of {macro}")
        watched_pins[macro] = [(pin, False) for pin in enables] + [(pin, True) for pin in clocks]
    watch = [(cell, name, pin, clock) for cell, name in macro_instances for pin, clock in watched_pins[cell]]
    step(f"{len(macro_instances)} SRAMs of " + ", ".join(
        f"{sum(cell == macro for cell, name in macro_instances)} {macro} ({len(watched_pins[macro])} pins)"
        for macro in macros))

    # Clock-path delay cells outside the stagger lines are modelled like the tree's buffers.
    # The models give every sg13g2_dlygate4sd3_1 0.4 ns, for the stagger lines, and the clock
    # trees no delay. A delay cell at a clock mux's input (the ECO's cell at the ring clock's
    # test input) then clocked the ring registers 0.4 ns after their chain neighbours, where
    # the extracted layout clocks them about 1 ns before the test clock's mean, and chain 1 of
    # run pass5 came out 7 cycles short while sign-off's shift hold passed at every corner.
    statements = netlist.split(";")
    loads = {}
    for statement in statements:
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match:
            continue
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement):
            loads.setdefault(net, []).append((match.group(1), plain(match.group(2)), pin))
    clock_delays = 0
    for index, statement in enumerate(statements):
        match = re.match(r"(\s*)sg13g2_dlygate4sd3_1(\s+)(\\\S+|\w+)", statement)
        if not match or "g_stagger" in plain(match.group(3)):
            continue
        output = re.search(r"\.X\(\s*([^()]*?)\s*\)", statement)
        if output and any(cell.startswith("sg13g2_mux2") and "u_clock_reset" in name and pin in ("A0", "A1")
                          for cell, name, pin in loads.get(output.group(1), [])):
            statements[index] = statement.replace("sg13g2_dlygate4sd3_1", "sg13g2_buf_1", 1)
            clock_delays += 1
    step(f"{clock_delays} delay cells at clock mux inputs modelled as buffers without delay")

    # move the chosen enable pin onto the output of chain 0's first flop
    if args.free_enable:
        instance, _, pin = args.free_enable.rpartition("/")
        if not any(plain(name) == instance and (pin, False) in watched_pins[cell] for cell, name in macro_instances):
            fail(f"{args.free_enable} is no enable pin of an SRAM macro in the netlist")
        first_flop = first_flops[0]
        flop_output = None
        for index, statement in enumerate(statements):
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
            if match and plain(match.group(2)) == first_flop:
                flop_output = re.search(r"\.Q\(\s*([^()]*?)\s*\)", statement)
            if match and plain(match.group(2)) == instance:
                macro_index = index
        if not flop_output:
            fail(f"no Q net on {first_flop}")
        flop_net = flop_output.group(1)
        statements[macro_index], moved = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", lambda found: f".{pin}({flop_net} )",
                                                 statements[macro_index])
        if moved != 1:
            fail(f"{args.free_enable} is not connected in the netlist")
        step(f"free enable: {args.free_enable} now driven by {first_flop} ({flop_net})")
    if clock_delays or args.free_enable:
        netlist_path = f"{BUILD}/netlist_model.v"
        with open(netlist_path, "w") as file:
            file.write(";".join(statements))

    # write the SRAM pin watch for the bench
    with open(f"{BUILD}/sram_pins.svh", "w") as file:
        file.write(f"localparam int SRAM_PINS = {len(watch)};\n")
        file.write(f"localparam bit [SRAM_PINS-1:0] SRAM_CLOCK = {len(watch)}'b"
                   + "".join("1" if clock else "0" for cell, name, pin, clock in reversed(watch)) + ";\n")
        file.write(f"localparam bit [SRAM_PINS-1:0] SRAM_BIST_EN = {len(watch)}'b"
                   + "".join("1" if pin.endswith("BIST_EN") else "0" for cell, name, pin, clock in reversed(watch)) + ";\n")
        file.write("wire [SRAM_PINS-1:0] sram_pin;\n")
        for index, (cell, name, pin, clock) in enumerate(watch):
            path = f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}"
            file.write(f"assign sram_pin[{index}] = {path};\n")
        file.write("function automatic string sram_pin_name(int index);\n  case (index)\n")
        for index, (cell, name, pin, clock) in enumerate(watch):
            file.write(f"    {index}: return \"{plain(name)}/{pin}\";\n")
        file.write("    default: return \"none\";\n  endcase\nendfunction\n")

    # write the clock root watch for the scan_en changes
    roots = []
    for pattern in CLOCK_ROOTS:
        found = [name for cell, name in instances if cell.startswith("sg13g2_mux2") and re.fullmatch(pattern, plain(name))]
        if len(found) != 1:
            fail(f"clock mux {pattern} found {len(found)} times in the netlist")
        roots.append(found[0])
    with open(f"{BUILD}/clock_roots.svh", "w") as file:
        file.write(f"localparam int CLOCK_ROOTS = {len(roots)};\n")
        file.write("wire [CLOCK_ROOTS-1:0] clock_root;\n")
        for index, name in enumerate(roots):
            path = f"dut.{name} .X" if name.startswith("\\") else f"dut.{name}.X"
            file.write(f"assign clock_root[{index}] = {path};\n")
        file.write("function automatic string clock_root_name(int index);\n  case (index)\n")
        for index, name in enumerate(roots):
            file.write(f"    {index}: return \"{plain(name)}/X\";\n")
        file.write("    default: return \"none\";\n  endcase\nendfunction\n")

    # compile the bench with delayed cell models
    step("building cell models with flop output and delay cell delays")
    models = subprocess.run([sys.executable, "scripts/sim_cells.py", f"{BUILD}/cells", netlist_path],
                            capture_output=True, text=True)
    if models.returncode != 0:
        fail(f"cell models not built: {models.stderr.strip()}")
    sources = [BENCH, netlist_path, models.stdout.strip(),
               os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
               os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    sources += [os.path.join(sram, f"{macro}.v") for macro in macros]
    step(f"compiling {netlist_path}")
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-I", BUILD,
                               "-o", f"{BUILD}/scan_shift.vvp"] + sources,
                              capture_output=True, text=True)
    with open(f"{BUILD}/compile.log", "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:10]))
        fail(f"compile failed, see {BUILD}/compile.log")

    # shift
    step(f"shifting {max(lengths) + 200} cycles at 20 MHz, groups 2 ns apart, watching {len(watch)} SRAM pins")
    plusargs = [f"+chain{chain}={lengths[chain]}" for chain in range(CHAINS)] + [f"+seed={args.seed}"]
    result = None
    offending = []
    with open(f"{BUILD}/scan_shift.log", "w") as log:
        run = subprocess.Popen(["vvp", "-n", f"{BUILD}/scan_shift.vvp"] + plusargs,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            log.write(line)
            if line.startswith("scan_shift:") or "error" in line.lower():
                print(line, end="", flush=True)
            if line.startswith("RESULT"):
                result = line
            pin = re.match(r"scan_shift: SRAM pin (\S+) ", line)
            if pin:
                offending.append(pin.group(1))
        run.wait()
    if result is None:
        fail(f"the bench stopped without a result (vvp exit {run.returncode}), see {BUILD}/scan_shift.log")
    match = re.search(r"failed=(\d+)", result)
    if not match:
        fail(f"unreadable result '{result.strip()}'")

    failed = int(match.group(1))
    figure = f"{CHAINS - failed} of {CHAINS} chains ({min(lengths)} to {max(lengths)} flops) shift out after exactly their length"
    pins = re.search(r"sram_pins=(\d+) sram_faults=(\d+)", result)
    if not pins:
        fail(f"{figure}; no SRAM pin result in '{result.strip()}'")
    if int(pins.group(1)) != len(watch) or int(pins.group(2)) != len(offending):
        fail(f"{figure}; the bench watched {pins.group(1)} SRAM pins with {pins.group(2)} faults, "
             f"expected {len(watch)} pins and {len(offending)} named")
    if offending:
        figure += f"; {len(offending)} of {len(watch)} SRAM enable and clock pins not held: " + " ".join(offending)
    else:
        figure += f"; {len(macro_instances)} SRAMs, {len(watch)} enable and clock pins held"
    select = re.search(r"select_changes=(\d+) select_faults=(\d+)", result)
    if not select or int(select.group(1)) == 0:
        fail(f"{figure}; no scan_en change result in '{result.strip()}'")
    if int(select.group(2)):
        figure += (f"; {select.group(2)} extra, missing or short clock pulses over {select.group(1)} scan_en changes "
                   "between shift and capture")
    else:
        figure += f"; {select.group(1)} scan_en changes between shift and capture with one clean pulse a period in each group"
    exit_pins = re.search(r"exit_faults=(\d+)", result)
    if not exit_pins:
        fail(f"{figure}; no test mode exit result in '{result.strip()}'")
    if int(exit_pins.group(1)):
        figure += f"; SRAM enables set or unknown {exit_pins.group(1)} times while rst_n held the chip after test mode"
    else:
        figure += "; no SRAM enable set while rst_n held the chip after test mode"
    if failed or offending or int(select.group(2)) or int(exit_pins.group(1)):
        fail(figure)
    print(f"PASS scan_shift: {figure}", flush=True)


if __name__ == "__main__":
    main()
