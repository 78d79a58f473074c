#!/usr/bin/env python3
# Memory BIST run on a netlist over the control ring

import os
import re
import shutil
import subprocess
import sys

BUILD = os.environ.get("CHECK_BUILD", "build/scripts/mbist")
BENCH = "tests/mbist_tb.sv"
MACRO_COUNT = 13


def fail(message):
    print(f"FAIL mbist: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"mbist: {message}", flush=True)


def main():
    if len(sys.argv) != 2:
        fail("usage: scripts/mbist_sim.py NETLIST")
    netlist_path = sys.argv[1]

    # check tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    if not os.path.isfile(BENCH):
        fail(f"{BENCH} not found (run from the repository root)")
    try:
        with open(netlist_path) as handle:
            netlist = handle.read()
    except OSError as error:
        fail(f"netlist {netlist_path} not readable: {error.strerror}")
    os.makedirs(BUILD, exist_ok=True)

    # the thirteen macros, simulated by the kit's models
    step(f"reading {netlist_path}")
    cells = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(?:\\\S+|\w+)\s*\(", netlist, re.M)
    if len(cells) != MACRO_COUNT:
        fail(f"{len(cells)} SRAM macros in the netlist, {MACRO_COUNT} expected")
    macros = sorted(set(cells))
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    for macro in macros:
        if not os.path.isfile(os.path.join(sram, f"{macro}.v")):
            fail(f"no kit model for {macro}")
    step(", ".join(f"{cells.count(macro)} x {macro}" for macro in macros))

    # compile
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
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "mbist_tb",
                               "-o", f"{BUILD}/mbist.vvp"] + sources,
                              capture_output=True, text=True)
    with open(f"{BUILD}/compile.log", "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:10]))
        fail(f"compile failed, see {BUILD}/compile.log")

    # run the test over the ring
    step("writing CONTROL = 0x5 (CORE_RESET, MBIST_START) and polling STATUS")
    result = None
    with open(f"{BUILD}/mbist.log", "w") as log:
        run = subprocess.Popen(["vvp", "-n", f"{BUILD}/mbist.vvp"],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            log.write(line)
            if line.startswith("mbist:") or "error" in line.lower():
                print(line, end="", flush=True)
            if line.startswith("RESULT"):
                result = line
        run.wait()
    if result is None:
        fail(f"the bench stopped without a result (vvp exit {run.returncode}), see {BUILD}/mbist.log")
    fields = dict(re.findall(r"(\w+)=(\S+)", result))
    for key in ("done", "fail", "busy", "refused", "result", "errors", "elapsed_us"):
        if key not in fields or "x" in fields[key].lower() or "z" in fields[key].lower():
            fail(f"unreadable or unknown '{key}' in '{result.strip()}'")

    figure = (f"MBIST_DONE={fields['done']} MBIST_FAIL={fields['fail']} MBIST_BUSY={fields['busy']} "
              f"MBIST_REFUSED={fields['refused']} MBIST_RESULT=0x{fields['result']}, "
              f"{fields['elapsed_us']} us from start to result, {fields['errors']} ring errors")
    passed = (fields["done"] == "1" and fields["fail"] == "0" and fields["busy"] == "0"
              and fields["refused"] == "0" and int(fields["result"], 16) == 0 and fields["errors"] == "0")
    if not passed:
        fail(figure)
    print(f"PASS mbist: {figure}", flush=True)


if __name__ == "__main__":
    main()
