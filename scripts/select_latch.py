#!/usr/bin/env python3
# Shift select latch clock skew at every corner

import os
import shutil
import subprocess
import sys

BUILD = os.environ.get("CHECK_BUILD", "build/scripts/select_latch")
GROUPS = (1, 2, 3)
CLOCKS = ("test_clk", "delayed")
# The latch must stay shut until both clocks are low at the mux. On the reviewer's bench of the
# clock block a scan_en change gave no fault with the NOR up to 0.3 ns early on the delayed
# clock's fall and faults from 0.45 ns, so 0.3 ns holds for both edges of both clocks.
LIMIT_NS = 0.3
# A stagger line outside this range means an arrival was misread (wrong pin, edge or clock).
# The stagger check judges the lines themselves.
LINE_RANGE_NS = (1.0, 4.0)
MACROS = ("RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist")

# corner: cell and pad library suffixes, SRAM suffix (the SRAMs' fast view is at -55 C)
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}


def fail(message):
    print(f"FAIL select_latch: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"select_latch: {message}", flush=True)


def read_corner(corner, design, libs, spef):
    step(f"{corner}: timing {design}")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/select_latch.tcl"]
    environment = dict(os.environ, LATCH_LIBS=" ".join(libs), LATCH_DESIGN=design, LATCH_SPEF=spef)
    run = subprocess.run(command, env=environment, capture_output=True, text=True)
    log_path = f"{BUILD}/{corner}.log"
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"{corner}: openroad stopped (exit {run.returncode}), see {log_path}")

    # every LATCH line must parse, and each group, clock, site and edge must come exactly once
    arrivals = {}
    parasitics = None
    done = False
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["PARASITICS"] and len(fields) == 2:
            parasitics = fields[1]
            continue
        if fields[:1] != ["LATCH"]:
            continue
        if fields == ["LATCH", "done"]:
            done = True
            continue
        if fields[1] == "missing":
            fail(f"{corner}: missing {' '.join(fields[2:])}, see {log_path}")
        try:
            if fields[1] != "arrival" or len(fields) != 8:
                raise ValueError
            key = (int(fields[2]), fields[3], fields[4], fields[5])
            early, late = float(fields[6]), float(fields[7])
        except ValueError:
            fail(f"{corner}: unparsed line '{line}', see {log_path}")
        if key in arrivals:
            fail(f"{corner}: group {key[0]} {key[1]} at the {key[2]} read twice, see {log_path}")
        arrivals[key] = (early, late)
    if not done:
        fail(f"{corner}: the arrival report did not end, see {log_path}")
    if parasitics is None:
        fail(f"{corner}: no parasitics line, see {log_path}")
    for group in GROUPS:
        for clock in CLOCKS:
            for site in ("nor", "mux"):
                for edge in ("rise", "fall"):
                    if (group, clock, site, edge) not in arrivals:
                        fail(f"{corner}: no {edge} arrival of {clock} at the {site} of group {group}, see {log_path}")
    step(f"{corner}: wire parasitics {parasitics}")
    return arrivals


def main():
    design = sys.argv[1] if len(sys.argv) > 1 else "build/juazeiro/final/juazeiro.odb"
    if shutil.which("openroad") is None:
        fail("openroad not found")
    if not design.endswith(".odb"):
        fail(f"{design} is not a database")
    if not os.access(design, os.R_OK):
        fail(f"{design} not readable")
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    if not os.path.isfile("scripts/select_latch.tcl"):
        fail("scripts/select_latch.tcl not found (run from the repository root)")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    os.makedirs(BUILD, exist_ok=True)
    spef = f"{BUILD}/extracted.spef"
    if os.path.exists(spef):
        os.remove(spef)

    problems = []
    worst = None
    for corner, (cell_suffix, pad_suffix, sram_suffix) in CORNERS.items():
        libs = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{cell_suffix}.lib",
                f"{kit}/sg13g2_io/lib/sg13g2_io_{pad_suffix}.lib"]
        libs += [f"{kit}/sg13g2_sram/lib/{macro}_{sram_suffix}.lib" for macro in MACROS]
        for lib in libs:
            if not os.path.isfile(lib):
                fail(f"{lib} not found")
        arrivals = read_corner(corner, design, libs, spef)

        # check the stagger between the mux inputs before trusting the arrivals
        lines = []
        for group in GROUPS:
            direct = arrivals[(group, "test_clk", "mux", "rise")][1]
            delayed = arrivals[(group, "delayed", "mux", "rise")][1]
            lines.append((delayed - direct) / group)
        step(f"{corner}: stagger line " + "/".join(f"{line:.3f}" for line in lines)
             + " ns a line, from the rises at the muxes of groups 1 to 3")
        if any(not LINE_RANGE_NS[0] <= line <= LINE_RANGE_NS[1] for line in lines):
            fail(f"{corner}: a stagger line outside {LINE_RANGE_NS[0]} to {LINE_RANGE_NS[1]} ns, "
                 f"so the arrivals are not believable")

        # The NOR must see a fall no earlier and a rise no later than the mux. Take the NOR's
        # earliest fall and latest rise against the mux's latest fall and earliest rise. Both
        # bounds run from the pad, so the margin also holds the spread of the shared tree, and
        # the latest-to-latest figure shows the skew between the two pins alone.
        for group in GROUPS:
            for clock in CLOCKS:
                for edge in ("fall", "rise"):
                    nor = arrivals[(group, clock, "nor", edge)]
                    mux = arrivals[(group, clock, "mux", edge)]
                    margin = nor[0] - mux[1] if edge == "fall" else mux[0] - nor[1]
                    nominal = round(nor[1] - mux[1] if edge == "fall" else mux[1] - nor[1], 3) + 0.0
                    step(f"{corner}: group {group} {clock} {edge}: NOR {nor[0]:.3f} to {nor[1]:.3f} ns, "
                         f"mux {mux[0]:.3f} to {mux[1]:.3f} ns, margin {margin:+.3f} ns "
                         f"({nominal:+.3f} ns latest to latest)")
                    place = f"group {group} {clock} {edge} at {corner}"
                    if worst is None or margin < worst[0]:
                        worst = (margin, place)
                    if margin < -LIMIT_NS:
                        problems.append(f"{place}: the NOR sees the {edge} {-margin:.3f} ns "
                                        + ("early" if edge == "fall" else "late"))

    figure = f"worst margin {worst[0]:+.3f} ns ({worst[1]}), limit -{LIMIT_NS} ns"
    if problems:
        for problem in problems:
            step(problem)
        fail(figure)
    print(f"PASS select_latch: {figure}", flush=True)


if __name__ == "__main__":
    main()
