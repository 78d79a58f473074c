#!/usr/bin/env python3
# Shift clock stagger at every corner

import os
import shutil
import subprocess
import sys

BUILD = os.environ.get("CHECK_BUILD", "build/scripts/stagger")
GROUPS = 4
MIN_STEP_FAST_NS = 1.0
# Sign-off's port skew bar with macros, 3% of the 50 ns test clock period, held to each group's
# own mean, since sign-off's mean of all the shift registers lies between the groups.
GROUP_BAR_NS = 1.5
MACROS = ("RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist")

# corner: cell and pad library suffixes, SRAM suffix (the SRAMs' fast view is at -55 C)
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}


def fail(message):
    print(f"FAIL stagger: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"stagger: {message}", flush=True)


def main():
    design = sys.argv[1] if len(sys.argv) > 1 else "build/juazeiro/final/juazeiro.odb"
    tool = "openroad" if design.endswith(".odb") else "sta"
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
    if not os.access(design, os.R_OK):
        fail(f"{design} not readable")
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    if not os.path.isfile("scripts/stagger.tcl"):
        fail("scripts/stagger.tcl not found (run from the repository root)")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    os.makedirs(BUILD, exist_ok=True)
    spef = f"{BUILD}/extracted.spef"
    if os.path.exists(spef):
        os.remove(spef)

    steps = {}
    problems = []
    widest = 0.0
    for corner, (cell_suffix, pad_suffix, sram_suffix) in CORNERS.items():
        libs = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{cell_suffix}.lib",
                f"{kit}/sg13g2_io/lib/sg13g2_io_{pad_suffix}.lib"]
        libs += [f"{kit}/sg13g2_sram/lib/{macro}_{sram_suffix}.lib" for macro in MACROS]
        for lib in libs:
            if not os.path.isfile(lib):
                fail(f"{lib} not found")

        # one session a corner, so latencies of corners never mix
        step(f"{corner}: timing {design} with {tool}")
        command = [tool, "-no_splash", "-exit", "scripts/stagger.tcl"]
        if tool == "openroad":
            command[1:1] = ["-no_init", "-threads", "4"]
        environment = dict(os.environ, STAGGER_LIBS=" ".join(libs), STAGGER_DESIGN=design,
                           STAGGER_SPEF=spef)
        run = subprocess.run(command, env=environment, capture_output=True, text=True)
        log_path = f"{BUILD}/{corner}.log"
        with open(log_path, "w") as log:
            log.write(run.stdout + run.stderr)
        if run.returncode != 0:
            fail(f"{corner}: {tool} stopped, see {log_path}")

        groups = {}
        unclocked = None
        parasitics = None
        for line in run.stdout.splitlines():
            fields = line.split()
            if fields[:2] == ["STAGGER", "group"] and len(fields) == 7:
                groups[int(fields[2])] = (int(fields[3]), float(fields[4]), float(fields[5]), float(fields[6]))
            elif fields[:2] == ["STAGGER", "group"] and len(fields) == 4:
                groups[int(fields[2])] = (0, 0.0, 0.0, 0.0)
            elif fields[:2] == ["STAGGER", "unclocked"]:
                unclocked = int(fields[2])
            elif fields[:1] == ["PARASITICS"]:
                parasitics = fields[1]
        if sorted(groups) != list(range(GROUPS)) or unclocked is None:
            fail(f"{corner}: no arrival report, see {log_path}")
        if parasitics is None:
            fail(f"{corner}: no parasitics line, see {log_path}")
        step(f"{corner}: wire parasitics {parasitics}"
             + (", so cell delays only" if parasitics == "none" else ""))

        for group in range(GROUPS):
            count, mean, low, high = groups[group]
            if count == 0:
                problems.append(f"{corner}: group {group} has no register on the test clock")
                continue
            step(f"{corner}: group {group}: {count} registers, mean {mean:.3f} ns, "
                 f"spread {high - low:.3f} ns ({low:.3f} to {high:.3f})")
            off = max(mean - low, high - mean)
            widest = max(widest, off)
            if off > GROUP_BAR_NS:
                problems.append(f"{corner}: a register of group {group} is {off:.3f} ns from its group's mean")
        if unclocked:
            problems.append(f"{corner}: {unclocked} registers get no test clock in shift")

        corner_steps = [groups[group][1] - groups[group - 1][1] for group in range(1, GROUPS)]
        steps[corner] = corner_steps
        step(f"{corner}: steps between group means " + " ".join(f"{value:.3f}" for value in corner_steps) + " ns")
        if any(value <= 0.0 for value in corner_steps):
            problems.append(f"{corner}: the groups are not in increasing order")
        if corner == "fast" and any(value < MIN_STEP_FAST_NS for value in corner_steps):
            problems.append(f"fast: a step is under {MIN_STEP_FAST_NS} ns")

    figure = ", ".join(f"{corner} " + "/".join(f"{value:.2f}" for value in values)
                       for corner, values in steps.items())
    figure += f" ns, widest {widest:.2f} ns from a group mean (at most {GROUP_BAR_NS})"
    if problems:
        for problem in problems:
            step(problem)
        fail(f"steps {figure}")
    print(f"PASS stagger: steps {figure}, steps at least {MIN_STEP_FAST_NS} ns at fast", flush=True)


if __name__ == "__main__":
    main()
