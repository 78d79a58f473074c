#!/usr/bin/env python3
# Clock network slew at every corner and mode

import glob
import os
import re
import shutil
import subprocess
import sys

BUILD = os.environ.get("CHECK_BUILD", "build/scripts/clock_slew")
SETTINGS = "flow/settings.mk"
MACROS = ("RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist")

# corner: cell and pad library suffixes, SRAM suffix (the SRAMs' fast view is at -55 C)
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}


def fail(message):
    print(f"FAIL clock_slew: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"clock_slew: {message}", flush=True)


def clock_path_limit(sdc):
    # the smallest set_max_transition -clock_path value in the file, None without one
    try:
        with open(sdc) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{sdc} not readable: {error.strerror}")
    text = re.sub(r"\\\n", " ", text)
    limits = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        if "set_max_transition" in line and "-clock_path" in line:
            numbers = re.findall(r"(?<![\w.-])(\d+(?:\.\d*)?|\.\d+)(?![\w.])", line.split("set_max_transition", 1)[1])
            if not numbers:
                fail(f"{sdc}: no value in '{line.strip()}'")
            limits.append(float(numbers[0]))
    return min(limits) if limits else None


def flow_limit():
    # CLOCK_SLEW_LIMIT of the flow settings, None without one
    try:
        with open(SETTINGS) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{SETTINGS} not readable: {error.strerror} (run from the repository root)")
    match = re.search(r"^CLOCK_SLEW_LIMIT\s*:?=\s*(\S+)", text, re.M)
    if match is None:
        return None
    try:
        return float(match.group(1))
    except ValueError:
        fail(f"{SETTINGS}: unreadable CLOCK_SLEW_LIMIT '{match.group(1)}'")


def pad_limit():
    # CLOCK_PAD_SLEW_LIMIT of the flow settings, for a clock pad's net to its first buffer
    with open(SETTINGS) as handle:
        text = handle.read()
    match = re.search(r"^CLOCK_PAD_SLEW_LIMIT\s*:?=\s*(\S+)", text, re.M)
    if match is None:
        fail(f"{SETTINGS}: no CLOCK_PAD_SLEW_LIMIT for the clock pads' nets")
    try:
        return float(match.group(1))
    except ValueError:
        fail(f"{SETTINGS}: unreadable CLOCK_PAD_SLEW_LIMIT '{match.group(1)}'")


def main():
    if len(sys.argv) < 2:
        fail("usage: clock_slew.py DATABASE.odb [SDC ...]")
    design = sys.argv[1]
    sdcs = sys.argv[2:] or sorted(glob.glob("flow/sdc/*.sdc"))
    if not sdcs:
        fail("no SDC found in flow/sdc (run from the repository root)")

    # The clock tree stage adds set_max_transition -clock_path on every clock of every
    # mode from the flow settings, so that limit binds each mode beside its SDC's own.
    tree_limit = flow_limit()
    if tree_limit is not None:
        step(f"{SETTINGS}: CLOCK_SLEW_LIMIT {tree_limit} ns, set on every clock path by the clock tree stage")

    # modes whose constraints limit the clock path slew
    limited = {}
    for sdc in sdcs:
        limit = clock_path_limit(sdc)
        if limit is None:
            step(f"{sdc}: no set_max_transition -clock_path")
        else:
            step(f"{sdc}: clock path slew limit {limit} ns")
        if tree_limit is not None:
            limit = tree_limit if limit is None else min(limit, tree_limit)
        if limit is not None:
            limited[sdc] = limit
    if not limited:
        print("PASS clock_slew: not needed, neither the flow settings nor an SDC of " + ", ".join(sdcs)
              + " set set_max_transition -clock_path (note: nothing was measured)", flush=True)
        return

    pads = pad_limit()
    step(f"{SETTINGS}: CLOCK_PAD_SLEW_LIMIT {pads} ns on each clock pad's output and its one buffer's input")

    if shutil.which("openroad") is None:
        fail("openroad not found")
    if not os.access(design, os.R_OK) or not design.endswith(".odb"):
        fail(f"{design} is no readable database")
    if not os.path.isfile("scripts/clock_slew.tcl"):
        fail("scripts/clock_slew.tcl not found (run from the repository root)")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    os.makedirs(BUILD, exist_ok=True)
    spef = f"{BUILD}/extracted.spef"
    if os.path.exists(spef):
        os.remove(spef)

    # one session for each mode and corner
    results = []
    for sdc, limit in limited.items():
        mode = os.path.splitext(os.path.basename(sdc))[0]
        for corner, (cell_suffix, pad_suffix, sram_suffix) in CORNERS.items():
            libs = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{cell_suffix}.lib",
                    f"{kit}/sg13g2_io/lib/sg13g2_io_{pad_suffix}.lib"]
            libs += [f"{kit}/sg13g2_sram/lib/{macro}_{sram_suffix}.lib" for macro in MACROS]
            for lib in libs:
                if not os.path.isfile(lib):
                    fail(f"{lib} not found")
            step(f"{mode} {corner}: reading {design}")
            environment = dict(os.environ, SLEW_LIBS=" ".join(libs), SLEW_DESIGN=design, SLEW_SDC=sdc,
                               SLEW_LIMIT=str(limit), SLEW_PAD_LIMIT=str(pads), SLEW_SPEF=spef)
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", "scripts/clock_slew.tcl"],
                                 env=environment, capture_output=True, text=True)
            log_path = f"{BUILD}/{mode}_{corner}.log"
            with open(log_path, "w") as log:
                log.write(run.stdout + run.stderr)
            summary = None
            pad_summary = None
            parasitics = None
            for line in run.stdout.splitlines():
                fields = line.split()
                if fields[:2] == ["SLEW", "over"]:
                    step(f"{mode} {corner}: {fields[2]} at {fields[3]} ns ({fields[4] if len(fields) > 4 else 'tree'} limit)")
                elif fields[:2] == ["SLEW", "summary"] and len(fields) >= 5:
                    summary = (int(fields[2]), int(fields[3]), float(fields[4]), " ".join(fields[5:]))
                elif fields[:2] == ["SLEW", "pads"] and len(fields) >= 5:
                    pad_summary = (int(fields[2]), int(fields[3]), float(fields[4]), " ".join(fields[5:]))
                elif fields[:1] == ["PARASITICS"]:
                    parasitics = fields[1]
            if run.returncode != 0 or summary is None or pad_summary is None:
                fail(f"{mode} {corner}: openroad gave no result, see {log_path}")
            checked, over, worst, worst_pin = summary
            pad_checked, pad_over, pad_worst, pad_pin = pad_summary
            if checked == 0:
                fail(f"{mode} {corner}: no clock network pin found")
            step(f"{mode} {corner}: {checked} clock pins, parasitics {parasitics}, worst {worst:.3f} ns "
                 f"at {worst_pin}, {over} over {limit} ns")
            step(f"{mode} {corner}: {pad_checked} pins of clock pad nets, worst {pad_worst:.3f} ns "
                 f"at {pad_pin or 'none'}, {pad_over} over {pads} ns")
            results.append((mode, corner, over, worst, limit, pad_over, pad_worst))

    figure = ", ".join(f"{mode} {corner} {worst:.3f}/{limit} pads {pad_worst:.3f}/{pads}"
                       for mode, corner, over, worst, limit, pad_over, pad_worst in results)
    if any(over or pad_over for mode, corner, over, worst, limit, pad_over, pad_worst in results):
        fail(f"worst clock pin slew against the limit (ns): {figure}")
    print(f"PASS clock_slew: worst clock pin slew against the limit (ns): {figure}", flush=True)


if __name__ == "__main__":
    main()
