#!/usr/bin/env python3
# Project sign-off scripts on one layout

import argparse
import os
import re
import subprocess
import sys
import threading
import time

ORDER = ("hold_area", "floorplan_placed", "floorplan_final", "offset_registers", "tm2_spacing", "clock_slew",
         "stagger", "select_latch", "shift_ir", "reset_x", "scan_shift", "mbist")

LIMITS = {
    "hold_area": "under 10% of cell area",
    "floorplan_placed": "52% utilisation, chains within 10%",
    "floorplan_final": "chains within 10%, pads, macros",
    "offset_registers": "sign-off's shift port registers are the chain ends",
    "tm2_spacing": "5 um beside a line over 5 um wide",
    "clock_slew": "CLOCK_SLEW_LIMIT, clock pad nets CLOCK_PAD_SLEW_LIMIT, every corner and mode",
    "stagger": "groups in order, 1 ns steps at fast, 1.5 ns about each group mean",
    "select_latch": "NOR of each shift select at most 0.3 ns early on a fall or late on a rise, every corner",
    "shift_ir": "2% a rail",
    "reset_x": "no unknown output after reset",
    "scan_shift": "8 chains shift their length, SRAM enables and clocks held, no SRAM enable under rst_n after test mode",
    "mbist": "done, no failing memory",
}


def step(message):
    print(f"checks: {message}", flush=True)


def commands(args):
    python = sys.executable
    openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4"]
    floorplan = openroad + ["scripts/check_floorplan_scan.tcl"]
    return {
        "hold_area": (["bash", "scripts/hold_area.sh", args.database], {}),
        "floorplan_placed": (floorplan, {"CHECK_DB": args.placed, "CHECK_CHAINS": args.chains,
                                         "CHECK_UTILISATION": "judge"}),
        "floorplan_final": (floorplan, {"CHECK_DB": args.database, "CHECK_CHAINS": args.chains,
                                        "CHECK_UTILISATION": "report"}),
        "offset_registers": ([python, "scripts/offset_registers.py", "--check", args.chains, "signoff/juazeiro.common.toml"], {}),
        "tm2_spacing": ([os.environ.get("PYTHON_EXE", python), "scripts/tm2_spacing.py", args.gds], {}),
        "clock_slew": ([python, "scripts/clock_slew.py", args.database], {}),
        "stagger": ([python, "scripts/stagger.py", args.database], {}),
        "select_latch": ([python, "scripts/select_latch.py", args.database], {}),
        "shift_ir": ([python, "scripts/shift_ir.py", args.database], {}),
        "reset_x": (["bash", "scripts/reset_x_sim.sh", args.netlist], {}),
        "scan_shift": ([python, "scripts/scan_shift_sim.py", args.netlist, args.chains], {}),
        "mbist": ([python, "scripts/mbist_sim.py", args.netlist], {}),
    }


def first(pattern, text):
    match = re.search(pattern, text, re.M)
    return match.group(1) if match else None


# shorten a verdict line to its figure, or give None to keep the whole line
def figure_of(name, message, log):
    if name == "hold_area":
        return first(r"(\d+\.\d+%)", message)
    if name.startswith("floorplan"):
        utilisation = first(r"^(?:PASS|FAIL|INFO) utilisation\s+(\S+)", log)
        balance = first(r"^(?:PASS|FAIL) balance\s+.*?, (\S+%) apart", log)
        failed = sorted(set(re.findall(r"^FAIL (\S+)", log, re.M)))
        if first(r"^(INFO) utilisation", log):
            utilisation += " (not judged)"
        figures = [f"utilisation {utilisation}" if utilisation else "",
                   f"chains {balance} apart" if balance else "",
                   f"failed: {' '.join(failed)}" if failed else ""]
        return ", ".join(figure for figure in figures if figure) or None
    if name == "tm2_spacing":
        count = first(r"^(\d+) places", message)
        return None if count is None else f"{count} places too close"
    if name == "clock_slew":
        if message.startswith("not needed"):
            return "no limit set, nothing measured"
        results = re.findall(r"(\w+ \w+) (\d+\.\d+)/([\d.]+) pads (\d+\.\d+)/([\d.]+)", message)
        if not results:
            return None
        tree = max(results, key=lambda item: float(item[1]))
        pads = max(results, key=lambda item: float(item[3]))
        return (f"worst {tree[1]} ns ({tree[0]}) against {tree[2]} ns, "
                f"clock pad nets {pads[3]} ns ({pads[0]}) against {pads[4]} ns")
    if name == "stagger":
        return first(r"^steps (.*? ns)", message)
    if name == "select_latch":
        return first(r"^(worst margin \S+ ns \(.*?\))", message)
    if name == "shift_ir":
        drops = re.findall(r"(VDD|VSS) [\d.]+ mV \(([\d.]+%)\)", message)
        return ", ".join(f"{rail} {drop}" for rail, drop in drops) or None
    if name == "reset_x":
        return first(r"(\d+ unknown of \d+ samples)", message)
    if name == "scan_shift":
        chains = first(r"(\d+ of \d+ chains)", message)
        pins = first(r"(\d+ SRAMs, \d+ enable and clock pins held|\d+ of \d+ SRAM enable and clock pins not held)", message)
        exit_pins = first(r"(no SRAM enable set while rst_n held the chip after test mode|SRAM enables set or unknown \d+ times)", message)
        return None if chains is None else ", ".join(item for item in (chains, pins, exit_pins) if item)
    if name == "mbist":
        fields = dict(re.findall(r"MBIST_(\w+)=(\S+?),? ", message + " "))
        if not fields:
            return None
        return f"DONE={fields.get('DONE')} FAIL={fields.get('FAIL')} RESULT={fields.get('RESULT')}"
    return None


def run_check(name, command, environment, out, timeout):
    log_path = os.path.join(out, f"{name}.log")
    build = os.path.join(out, name)
    os.makedirs(build, exist_ok=True)
    step(f"{name}: {' '.join(command)}")
    start = time.time()
    lines = []
    try:
        with open(log_path, "w") as log:
            run = subprocess.Popen(command, env=dict(os.environ, CHECK_BUILD=build, **environment),
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

            # stop the whole process group of a script that overruns
            timer = threading.Timer(timeout, os.killpg, (run.pid, 9))
            timer.start()
            for line in run.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                print(f"  {line}", end="", flush=True)
            status = run.wait()
            timer.cancel()
    except OSError as error:
        return "FAIL", f"could not start: {error.strerror}", time.time() - start
    seconds = time.time() - start
    if seconds >= timeout:
        return "FAIL", f"stopped after the time-out of {timeout:.0f} s, see {log_path}", seconds
    text = "\n".join(lines)

    # the last verdict line decides, and only together with the exit status
    if name.startswith("floorplan"):
        failed = first(r"floorplan and scan check: (\d+) failed", text)
        verdict = None if failed is None else ("PASS" if failed == "0" else "FAIL")
        message = "" if failed is None else f"{failed} failed"
    else:
        verdicts = [line for line in lines if re.match(rf"(PASS|FAIL) {name}\b", line)]
        verdict = verdicts[-1].split()[0] if verdicts else None
        message = verdicts[-1].split(":", 1)[1].strip() if verdicts else ""
    if verdict is None:
        last = lines[-1].strip() if lines else "no output"
        return "FAIL", f"no result (exit {status}): {last[:120]}", seconds
    if verdict == "PASS" and status != 0:
        return "FAIL", f"exit {status} after a PASS line, see {log_path}", seconds
    figure = figure_of(name, message, text) or message
    return verdict, figure, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds a script may take")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or list(ORDER)
    unknown = [name for name in names if name not in ORDER]
    if unknown:
        step(f"unknown check {' '.join(unknown)}, known: {' '.join(ORDER)}")
        sys.exit(2)
    os.makedirs(args.out, exist_ok=True)

    step(f"database {args.database}, GDS {args.gds}, netlist {args.netlist}")
    step(f"stitched placement {args.placed}, chain report {args.chains}")
    table = commands(args)
    rows = []
    for name in names:
        command, environment = table[name]
        verdict, figure, seconds = run_check(name, command, environment, args.out, args.timeout)
        step(f"{verdict} {name}: {figure} ({seconds:.0f} s)")
        rows.append((name, figure, LIMITS[name], verdict, f"{seconds:.0f} s"))

    # table of the run, whole when every check ran
    header = ("check", "figure", "limit", "verdict", "time")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    text = "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in [header] + rows) + "\n"
    failed = [row[0] for row in rows if row[3] != "PASS"]
    text += f"\n{len(rows) - len(failed)} of {len(rows)} passed" + (f", failed: {' '.join(failed)}" if failed else "") + "\n"
    summary = os.path.join(args.out, "summary.txt" if names == list(ORDER) else f"summary_{'_'.join(names)}.txt")
    with open(summary, "w") as handle:
        handle.write(f"database {args.database}\nGDS {args.gds}\nnetlist {args.netlist}\n"
                     f"stitched placement {args.placed}\nchain report {args.chains}\n\n" + text)
    print("\n" + text, end="", flush=True)
    step(f"summary in {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
