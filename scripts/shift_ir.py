#!/usr/bin/env python3
# Shift-mode static IR drop per rail

import csv
import os
import re
import shutil
import subprocess
import sys

BUILD = os.environ.get("CHECK_BUILD", "build/scripts/shift_ir")
SDC = "flow/sdc/shift.sdc"
SUPPLY_VOLTS = 1.2
LIMIT_PCT = 2.0
MACROS = ("RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist")


def fail(message):
    print(f"FAIL shift_ir: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"shift_ir: {message}", flush=True)


def worst_pin(path, supply):
    worst = None
    with open(path) as voltages:
        for row in csv.DictReader(voltages):
            drop = abs(supply - float(row["Voltage"]))
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        return ""
    return f", at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}) um"


def main():
    design = sys.argv[1] if len(sys.argv) > 1 else "build/juazeiro/final/juazeiro.odb"
    if shutil.which("openroad") is None:
        fail("openroad not found")
    if not design.endswith(".odb") or not os.access(design, os.R_OK):
        fail(f"{design} is no readable database")
    for path in (SDC, "scripts/shift_ir.tcl", "scripts/parasitics.tcl"):
        if not os.path.isfile(path):
            fail(f"{path} not found (run from the repository root)")
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libs = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            f"{kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libs += [f"{kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in MACROS]
    for lib in libs:
        if not os.path.isfile(lib):
            fail(f"{lib} not found")
    os.makedirs(BUILD, exist_ok=True)
    if os.path.exists(f"{BUILD}/shift.spef"):
        os.remove(f"{BUILD}/shift.spef")

    # power and both rails in one session, typical corner
    step(f"reading {design} with {SDC}, every scan flop toggling at 20 MHz")
    environment = dict(os.environ, SHIFT_IR_LIBS=" ".join(libs), SHIFT_IR_DB=design,
                       SHIFT_IR_SDC=SDC, SHIFT_IR_BUILD=BUILD)
    log_path = f"{BUILD}/shift_ir.log"
    net = None
    clocks = None
    grid_power_w = {}
    parasitics = None
    power_w = None
    drops = {}
    pads = {}
    unjoined = []
    with open(log_path, "w") as log:
        run = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                                "scripts/shift_ir.tcl"],
                               env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            log.write(line)
            fields = line.split()
            if "ERROR" in line or line.startswith("Error") or fields[:2] == ["SHIFT_IR", "error"]:
                print(line, end="", flush=True)
            if fields[:1] == ["PARASITICS"]:
                parasitics = fields[1]
                step(f"wire parasitics {parasitics}")
            elif fields[:2] == ["SHIFT_IR", "clocks"]:
                clocks = fields[2]
                step(f"clocks {clocks}, largest flop clock net {fields[3]} pins")
            elif fields[:2] == ["SHIFT_IR", "unloaded"]:
                step(f"{fields[2]} pads draw no current from the core grid")
            elif fields[:2] == ["SHIFT_IR", "flops"]:
                step(f"{fields[2]} scan flop outputs at 20 MHz")
            elif fields[:1] == ["Total"] and power_w is None and len(fields) >= 5:
                power_w = float(fields[4])
                step(f"shift power {power_w * 1e3:.2f} mW")
            elif fields[:2] == ["SHIFT_IR", "unjoined"]:
                unjoined.append(f"{fields[2]} {fields[3]}")
            elif fields[:2] == ["SHIFT_IR", "pads"]:
                pads[fields[2]] = (int(fields[3]), int(fields[4]))
                step(f"{fields[2]}: {fields[4]} of {fields[3]} supply pads join the grid")
            elif fields[:2] == ["SHIFT_IR", "analyse"]:
                net = fields[2]
                step(f"{net}: solving")
            elif net and line.startswith("Total power"):
                grid_power_w[net] = float(re.findall(r"[-+0-9.eE]+", line.split(":", 1)[1])[0])
            elif net and line.startswith("Worstcase IR drop"):
                drops[net] = float(re.findall(r"[-+0-9.eE]+", line.split(":", 1)[1])[0])
        run.wait()
    if run.returncode != 0:
        fail(f"openroad stopped, see {log_path}")
    if power_w is None:
        fail(f"no power report, see {log_path}")
    if clocks is None:
        fail(f"no clock setting reported, see {log_path}")
    for rail in unjoined:
        step(f"supply pad not joined to the grid: {rail}")

    problems = []
    figures = []
    for rail in ("VDD", "VSS"):
        if rail not in pads or pads[rail][1] == 0:
            fail(f"{rail}: no supply pad joins the grid, so there is no source")
        if rail not in drops or rail not in grid_power_w:
            fail(f"{rail}: no drop reported, see {log_path}")
        drop_pct = 100.0 * drops[rail] / SUPPLY_VOLTS
        figures.append(f"{rail} {drops[rail] * 1e3:.1f} mV ({drop_pct:.2f}%)")
        step(f"{rail}: worst static drop {drops[rail] * 1e3:.2f} mV, {drop_pct:.2f}% of {SUPPLY_VOLTS} V"
             + worst_pin(f"{BUILD}/{rail}.voltage.csv", SUPPLY_VOLTS if rail == "VDD" else 0.0))
        if drop_pct > LIMIT_PCT:
            problems.append(rail)
    if unjoined:
        problems.append(f"{len(unjoined)} supply pads unjoined")
    if parasitics != "extracted":
        step("note: the database is not routed, so this is an estimate before routing")
    if clocks == "ideal":
        step("note: no clock tree yet, so its buffers' power is missing")

    figure = (f"shift power {power_w * 1e3:.1f} mW ({grid_power_w['VDD'] * 1e3:.1f} mW without the pads), "
              "worst drop " + ", ".join(figures) + f" (limit {LIMIT_PCT}%)")
    if problems:
        fail(figure)
    print(f"PASS shift_ir: {figure}", flush=True)


if __name__ == "__main__":
    main()
