# Juazeiro-PSD

Juazeiro-PSD is a 16-channel charge-division position processor for banks of
helium-3 neutron tubes. Sixteen external ADCs read eight tubes at both ends.
The chip shapes each channel with a recursive trapezoidal filter, pairs the
peaks of a tube's two ends, computes the neutron's position along the tube
with a pipelined divider and an interpolated correction table, and sends
time-ordered events on an 8-bit port. A daisy-chained register ring
configures it. It is a full chip in IHP SG13G2: a 120 MHz core, 13 SRAM
macros, 65 pads and scan in four staggered clock groups.

![Routed chip](doc/images/juazeiro_routed.png)

The picture shows the routed chip with its fill hidden (run ``pass5``; run
``pass6`` drew the same file). The
raw delay-line SRAMs of the two shaper lanes form the north row in the west
and their difference SRAMs the row near the south edge. The four position
tables lie in the east, two in the north row and two facing them lower down,
and the event buffer sits in the south-east under the event pads.

## Status

The design is **not signed off**: sign-off's verdict on the release run is
SIGNOFF OPEN, whose one open item is a `tool:` row (below), and two of the
project's checks fail on its layout (clock pin slew, and the scan shift
simulation's watch of the SRAM pins). The RTL was frozen at commit 455ee88.

Release 1.0.1 is commit 4352cb6 (tag `release-1.0.1`). Its run, the sixth full
pass (run ``pass6``), ran `make signoff SIGNOFF_FLAGS=--record` from that
commit at 6 threads in a git worktree with an empty build folder: synthesis,
scan stitching, the clock trees, global and detailed routing, the timing ECO,
fill and the seal ring to a GDS, then `signoff run signoff/juazeiro.toml
--record` (every group, every mode and corner) and the project's own checks.
Every database came out bit for bit as in run ``pass5`` (release 1.0, commit
d75d341), and the GDS differs only in its date records, so release 1.0.1 is
release 1.0's layout. It adds the fixed scan shift simulation, which passes on
it, and a hand-off that `make handoff` wrote without overrides
(`runs/sixth_pass.rst`). `doc/release.rst` gives its state.

Main is ahead of release 1.0.1 with a rebuilt clock structure. A macro in
front of a clock pad is set back so that each clock pad drives one small
buffer at its pin, the four core group muxes stand where the core clock has
passed the SRAM in front of its pad, no clock net with more than one load
joins loads that it can reach only round an SRAM, and each clock gate drives
a small buffer beside it (`doc/specification.rst`, Clock trees). The clock
slew check now holds each clock pad's net to the pad's own limit of 0.195 ns,
and the scan shift simulation watches the SRAMs' enable and clock pins. Both
fail on the release 1.0.1 layout, the latter on the SRAMs' BIST write and
read enables, which the wrappers leave free in shift.

Two full passes of the new structure ran side by side
(`runs/seventh_pass.rst`). Run ``pass7`` (commit afd2630, without the clock
gate buffers) reached sign-off: the core clock's insertion delay at slow fell
from about 3.1 to 2.4 ns, sign-off's worst hold rose from +0.036 to +0.077 ns
and its worst setup reads +0.224 ns, the chip draws 94.05 mW (96.45), and 26
groups pass. Its clocks group failed on a stale list of shift port registers
in the sign-off configuration, which was renewed after the run and then passes
on the same build, and its routing group stays open on the `tool:` row. The
clock slew check fails on ``pass7`` at two pins of one clock gate's net, by
0.1 ps (0.1501 ns). Run ``pass8`` (commit f7443d8, the head's flow) buffers
every clock gate: its final database meets the clock slew target at slow
(worst clock pin 0.136 ns), but it was stopped before its fill, sign-off and
checks. No release was made from either. Run ``pass9`` (commit 8b26b16, the clock gate buffer put in
after the tree) ran from a clean worktree through its ECO and was ended by the session before its final
stage, so it has no sign-off or checks (`runs/ninth_pass.rst`).

Items that stay open are listed in `signoff/pending` with their figures. The
run records are `runs/ninth_pass.rst`, `runs/seventh_pass.rst`, `runs/clock_rebuild.rst`, `runs/sixth_pass.rst`, `runs/clock_slew_trial.rst`,
`runs/fifth_pass.rst`, `runs/fourth_pass.rst`, `runs/third_pass.rst`,
`runs/second_pass.rst` and `runs/clock_tree_route.rst` (first pass);
`runs/runs.csv` holds the run table and `runs/signoff.csv` the figures that
the record check compares.

Sign-off on the final layout of run ``pass6``: SIGNOFF OPEN, 27 groups pass,
routing is open on its `tool:` row. The project's checks passed 10 of 11:
clock_slew failed (0.261 ns against 0.15 ns).

| Group | Result |
|---|---|
| design, size, structure, bench (18 of 18), equiv, crossings, coverage, rtl, mutants, gatesim, goals | pass |
| placement, macros, grid, antenna, power, ir, corners, parasitics, drc, lvs | pass (DRC 0 markers on the main rules) |
| slack | pass in every mode at slow, typical and fast: worst setup +0.257 ns and hold +0.036 ns (both at slow in func); the nine event outputs hold at every corner (+0.457 ns at fast) |
| clocks | pass: port skew at the test clock 1.037 ns in capture at slow (bar 1.5 ns); the shift port registers listed under `timing.offset` |
| electrical | pass: no slew, load or fanout over a limit in any mode or corner |
| sdc, constrained, exceptions | pass |
| routing | open: top_layer counts the bond pad port pins (a `tool:` row); the router's checks pass |
| lock | not applicable in the worktree, which has no locked copy beside it; CI compares it |
| levels, faults, frozen, rebuilt | not applicable (no hardened block, no listed fault, nothing frozen or rebuilt) |
| record | written to `runs/signoff.csv` by this run (`--record`, the same 14 figures as run ``pass5``), not compared |

`signoff run signoff/juazeiro.toml --release` on the same build: SIGNOFF FAIL,
28 groups pass (the record check among them, 16 of 16 figures equal to
`runs/signoff.csv`), and routing fails on the same `top_layer` item, since a
release run allows no open row.

The kit's extra rule decks are left out of sign-off: `decks.extra_rules =
false`, as a release run does for a design of over 10,000 cells, because two
of them (the main rules and the latch-up rules, flat on one core each) had
not ended after 3 hours 8 minutes on run ``pass2``. Sign-off prints this on
every run. Run once by hand on the layout of ``pass5`` (the same as
``pass6``'s), five of the six parts of the extra decks ended with 0 markers (the
latch-up rules LU.c and LU.c1 after 5 hours 20 minutes), and the part with
the n-well rules had not ended after 5 hours. On the rebuild of release 1.0.1 (``runR``) the extra decks were started again by hand (run ``nwell-r101``): five parts ended with 0 markers (the part of 88 rules from M1.c on, LU.a, LU.d, LU.d1, and LU.c with LU.c1 after about 6 hours), and the n-well part had not ended after 7 hours (`runs/seventh_pass.rst`). The kit's antenna deck, run by hand on the
same layout, found 0 markers (`doc/release.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channel throughput (sustained workload) | at least 99.5 MS/s | 100.04 MS/s (`bench_channel_msps`) | bench `workload` in sign-off's bench group, run `pass6` (commit 4352cb6) |
| Sample drops in the workload | 0 | 0 (the bench fails on a drop) | bench `workload` in sign-off's bench group, run `pass6` |
| Bench runs | all pass | 18 of 18 items | sign-off bench group, run `pass6`; CI |
| Line and branch coverage | 90% each | lines 99.6%, branches 98.0% | sign-off coverage group, run `pass6`; CI |
| Mutants | 85% overall, 70% in control | 90% overall, 75% in control | sign-off mutants group, run `pass6`; CI, `runs/mutants.rst` |
| Setup and hold, every mode, slow and fast, extracted | clean | sign-off: clean in every mode at slow, typical and fast; worst setup +0.257 ns and hold +0.036 ns (func, slow), hold +0.074 ns at fast; the event outputs hold at every corner; the flow's own fresh reading after the ECO: setup +0.114 ns and hold +0.005 ns at slow, hold +0.059 ns at fast | run `pass6`, `runs/fifth_pass.rst` |
| Global route overflow | 0 | 0 | runs `groute-pass5`, `pass6` |
| Detailed route violations (router's count) | 0 | 0 after the whole design's routing and after each of the ECO's two final rounds; antennas 0 after repair; sign-off's router check 0 markers | runs `eco-pass5`, `pass6` |
| DRC, main rules, and LVS | the kit's rules, no waiver | 0 markers, metal density included; LVS 27 of 27 items; the kit's extra rule decks left out of sign-off (see above) | sign-off drc and lvs, run `pass6` |
| Hold buffers | under 10% of cell area | 2.37% | `make checks` (hold_area), run `pass6` |
| Power, sustained workload | none (sets the IR case) | 96.45 mW at typical in func, from the activity of bench `workload` (zero delay, so glitch power is left out) | sign-off power, run `pass6` |
| Static IR drop, functional | 1.6% per rail at the workload's power | VDD 1.34%, VSS 1.38% (16.6 mV) at 96.45 mW | sign-off ir, run `pass6` |
| Static IR drop, shift | 2% per rail | VDD 0.32%, VSS 0.33% (81.1 mW) | `make checks` (shift_ir), run `pass6` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 places too close | `make checks` (tm2_spacing), run `pass6` |
| Stagger, 2 ns a group at typical | groups in order, each register within 1.5 ns of its group's mean | 2.00/2.00/2.04 ns at typical, 3.15/3.16/3.21 ns at slow, 1.38/1.38/1.41 ns at fast; widest 1.34 ns from a group mean | `make checks` (stagger), run `pass6` |
| Clock-pin slew | 0.15 ns at slow on every clock pin; 0.195 ns on each clock pad's output and its one buffer's input (the pad's own limit, `doc/specification.rst`) | release 1.0.1 fails: 0.227 ns on a leaf buffer input of core group 3 (11 to 17 pins over in each mode at slow), 0.261 ns at the core clock pad's output in func and 0.205 ns at the test clock pad's in shift and capture; run ``pass7`` (the tree of ``tree5``) on its final layout: 2 pins over at slow in capture at 0.1501 ns (a clock gate's output and its tree root's input), every clock pad net under 0.195 ns (0.180 ns); run ``pass8`` (a buffer at each clock gate) on its final database: 0 pins over in func and capture at slow, typical and fast (worst tree pin 0.136 ns), shift not read, no sign-off run | the check by hand on the layout of `pass6` (rebuilt as `runR`) and on the final databases of `pass7` and `pass8` (`runs/seventh_pass.rst`), `signoff/pending` |
| Scan shift, MBIST, four-state reset on the final netlist | pass | scan shift fails on release 1.0.1's final netlist: 8 of 8 chains shift out after exactly their length (1,229 to 1,237 cycles), but 26 of the 189 SRAM enable and clock pins that it watches toggle in shift (the BIST write and read enables, `signoff/pending`); MBIST result 0; 0 unknown outputs | `make checks`, run `pass6`; the SRAM pin watch on `runR` |
| Scan chain balance | within 10% | 0.7% (1,229 to 1,237 flops a chain) | `make checks` (floorplan_final), run `pass6` |
| Core utilisation at RTL freeze | 52% | 51.3% on the stitched placement (cells 1.056 mm2, macros 1.120 mm2, core 4.237 mm2) | `make ci-check`, run `freeze` |
| Cell count | 64,000 planned in the limits (twice the first estimate of 32,000), at most 96,000 | 49,019 cells of logic, buffers and ties aside (sign-off size group); 70,359 cells placed after the ECO | run `pass6` |

The functional IR limit of 1.6% at the workload's power stands for the
specification's 2% at 1.25 times that power (121 mW on run `pass6`),
because static drop scales with current.

The die is 3441 x 2300 um. Its height follows from the measured area at RTL
freeze (see the floorplan section of `doc/specification.rst`).

## Running

The test command is `bash .ci/run`. It installs the plain tools it lacks,
checks that the EDA tools and the kit are present, and runs the CI steps of
the Makefile one by one (`make ci-steps` lists them):

| Step | What it runs |
|---|---|
| `make ci-proof` | proof on the kit's cell models that behind the shift constraints |
| `make ci-bench` | `signoff run signoff/juazeiro.toml --only lock,design,bench,coverage,mutants` |
| `make ci-flow` | synthesis, floorplan, power grid, placement, region groups and scan stitching, failing on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply |
| `make ci-early` | `signoff run --early` on the stitched placement |
| `make ci-check` | the floorplan and scan check: utilisation, halos, pad order, macro orientation, chains, routing layers |

Each flow stage writes a checkpoint under `build/juazeiro/<stage>/` and reruns
only when the content of its inputs changes. `build/` is never committed.

The full chip is built and judged by `make signoff`. It runs every stage from
a clean checkout to the GDS, then `signoff run signoff/juazeiro.toml` and
`make checks`, and fails if either fails; `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`. The flow runs at 6
threads (`THREADS` in `flow/settings.mk`; results repeat exactly at a fixed
count). On this machine (15 cores) run ``pass6`` took 6 minutes to the
stitched placement, then 20 minutes for the clock trees, 45 for global route,
48 for detailed route, 85 for the ECO and its fresh reports and 25 for the
final database and the fill; the sign-off run took 49 minutes (LVS 49
minutes and DRC 34 side by side with the other groups), and the checks
24 minutes. It came out bit for bit as run ``pass5``, which shows that a
build repeats at 6 threads.

| Target | What it builds |
|---|---|
| `make synth` ... `make scan` | synthesis, floorplan, power grid, placement, region groups, scan stitching |
| `make cts` | clock trees, buffers at weak clock drivers and repeaters on long clock wires, group balancing and timing repair; at the fast corner alone, equal delay chains ahead of the event output pads and hold of the event clocks |
| `make groute` | antenna diodes at the SRAM pins, global route, repair and antenna rounds |
| `make route` | fill, detailed route, antenna rounds, extracted timing at each corner alone |
| `make eco` | the scripted timing ECO on the routed database: group and ADC tree balance and a delay cell at the ring clock's test input, slew and load with margins, then a buffer beside the driver of each net whose extracted wire stands within 10% of a limit, setup and hold at both corners, the design routed again, then two final rounds of repair on those wires (extracted by a separate session, one SPEF a corner) that route only the nets they touch, and timing, slew and load read afresh at each corner |
| `make final` | final database and netlist, GDS with seal ring and fill (fine fill between the core's wires), the layout picture |
| `make checks` | the project's own checks on the final layout (`build/juazeiro/checks/summary.txt`) |
| `make handoff` | the hand-off views and reports, after a sign-off run (see `doc/integration.rst`) |

After `make signoff`, `make handoff` collects the hand-off in
`build/juazeiro/handoff/`: the GDS with seal ring and fill, sign-off's
netlist and SPEF at each corner, the SDC of each mode, the chip LEF, Liberty
views at slow, typical and fast, timing and IR reports of the functional and
shift modes, the scan shift and MBIST logs, and a manifest. It refuses a
layout that sign-off did not judge or did not pass, and reads every view back
before it writes the manifest. `HANDOFF_IGNORE_VERDICT=1` builds the views of
a failed sign-off for trials only and marks them NOT A RELEASE. On run
``pass6`` plain `make handoff` wrote and read back 39 files (512 MB) in about
10 minutes. See `doc/integration.rst` and
`doc/release.rst`.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design; only its SIGNOFF PASS counts as signed off. It also needs Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, the
IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow platform files under
`$FLOW_HOME` (bond pad views and RC settings, read where they lie).

One sign-off item is open with a reason that starts with `tool:`: the routing
check counts the signal ports' bond pad pins, which lie on TopMetal2 in the
kit's pad cells, as nets above Metal5. It was tried again with signoff 1.6d
on runs ``pass2`` to ``pass6`` and on the rebuild ``runR`` of release 1.0.1, and counted the same 41 nets. The project's
floorplan and scan check stands in for it by counting signal wires above
Metal5 on the final database (0 on run ``pass6``).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `juazeiro_chip` |
| `tb/` | the self-checking chip testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases and the benches of the project's own scripts |
| `flow/` | synthesis and OpenROAD scripts, settings, and the constraints of each mode |
| `scripts/` | the project's own checks beside `signoff` |
| `signoff/` | the sign-off configuration (its list of shift port registers written by `scripts/offset_registers.py`) and the specification's locked limits |
| `doc/` | specification, interface, integration notes, release notes, design review |
| `runs/` | the run table and records of the runs that decided something |
