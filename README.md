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

The picture shows the routed chip of release 1.2 with its fill hidden (run
``pass13``, drawn by the flow's picture step). The
raw delay-line SRAMs of the two shaper lanes form the north row in the west
and their difference SRAMs the row near the south edge. The four position
tables lie in the east, two in the north row and two facing them lower down,
and the event buffer sits in the south-east under the event pads.

## Status

The design is **not signed off**: sign-off's verdict on release 1.2's layout
is SIGNOFF OPEN, with one `tool:` row (below). Release 1.2 (tag
`release-1.2`) is laid out by run ``pass13`` (`runs/thirteenth_pass.rst`)
from the RTL and constraints of commit 9a03aa2. It repairs seven faults of
release 1.1.1 (`runs/repairs_1_2.rst`): pile-up and pairing across the wrap
of the 32-bit internal time, a BIST start written together with
`CORE_RESET`, `rst_n` during a BIST run, assertions that looked back across
an `rst_n` with no clock edge, `SAMPLE_COUNT` at four lanes, extra clock
pulses when `scan_en` changes between shift and capture, and a `ring_dout`
constraint weaker than the interface's 40 ns. It also mends a fault of its
own first RTL, in which leaving test mode with `rst_n` low wrote one word of
every SRAM (the BIST controller's enables had no asynchronous reset).
Sign-off on run ``pass13`` reads SIGNOFF OPEN with 28 groups passed, and the
project's checks pass 12 of 12, the netlist shift simulation's new test-mode
exit among them. `make signoff-verdict` accepts both, and `make handoff`
wrote the hand-off without overrides (40 files, 490 MB, about 10 minutes).

Release 1.2's first layout, run ``pass12`` at commit 44531a5
(`runs/twelfth_pass.rst`), still had that test-mode fault. It reached
sign-off (SIGNOFF OPEN), its checks did not finish, and its database was lost
with the machine.

Release 1.1.1 (tag `release-1.1.1`, commit 8e8328d) is a functional ECO on
release 1.1's final database, run ``bist2`` (`runs/bist_eco.rst`). It holds
the SRAMs' BIST write and read enables at 0 in both test modes. Its patch
`eco/bist_enables.patch`, script `flow/scripts/eco_bist.tcl`, make file
`flow/bist.mk` and configuration `signoff/juazeiro_bist.toml` stay in the
tree and run at commit 8e8328d. From release 1.2 the RTL holds the two
gates, and the Makefile no longer includes the ECO. Release 1.1 (commit
230205b, tag `release-1.1`, run ``pass9``, `runs/ninth_pass.rst`) rebuilt
the clock trees. `doc/release.rst` gives the releases side by side.

Items that stay open are listed in `signoff/pending` with their figures. The
run records are `runs/thirteenth_pass.rst`, `runs/twelfth_pass.rst`,
`runs/repairs_1_2.rst`, `runs/bist_eco.rst`, `runs/ninth_pass.rst`,
`runs/seventh_pass.rst`, `runs/clock_rebuild.rst`, `runs/sixth_pass.rst`,
`runs/clock_slew_trial.rst`, `runs/fifth_pass.rst`, `runs/fourth_pass.rst`,
`runs/third_pass.rst`, `runs/second_pass.rst` and `runs/clock_tree_route.rst`
(first pass); `runs/runs.csv` holds the run table and `runs/signoff.csv` the
figures that the record check compares.

Sign-off on the final layout of run ``pass13`` (`signoff run
signoff/juazeiro.toml -j 10 --record`): SIGNOFF OPEN, 28 groups pass, routing
is open on its `tool:` row.

| Group | Result |
|---|---|
| lock, design, size, structure, bench (18 of 18), equiv, crossings, coverage, rtl, mutants, gatesim | pass |
| placement, macros, grid, antenna, power, ir, corners, parasitics, drc, lvs | pass (DRC 0 markers on the main rules, LVS 27 of 27) |
| slack | pass in every mode at slow, typical and fast: worst setup +0.134 ns (func, slow), worst hold +0.063 ns (func, slow), +0.068 ns at fast (func and capture) |
| clocks | pass: port skew at the test clock 1.493 ns in capture at slow (bar 1.5 ns) |
| electrical | pass: no slew, load or fanout over a limit in any mode or corner |
| sdc, constrained, exceptions | pass (36 exceptions, 1 multicycle) |
| routing | open: top_layer counts the bond pad port pins (a `tool:` row); the router's checks pass |
| frozen, levels, faults, rebuilt | not applicable (a new layout, no hardened block, no listed fault, nothing rebuilt) |
| record | written to `runs/signoff.csv` by this run (`--record`), not compared |

The kit's extra rule decks are left out of sign-off: `decks.extra_rules =
false`, as a release run does for a design of over 10,000 cells, because
sign-off runs each part flat on one core and the main and latch-up parts had
not ended after 3 hours 8 minutes on run ``pass2``. Sign-off prints this on
every run. Run by hand with KLayout in deep mode, with the rule files that
sign-off writes, all six parts of the extra deck ended with 0 markers on the
GDS of releases 1.1 and 1.1.1 (`doc/release.rst`). They were not run on
release 1.2's GDS. The kit's antenna deck, run by hand on release 1.0.1's
layout, found 0 markers.

The targets below give release 1.2's figures: the layout rows from run
``pass13`` (sign-off and `make checks`), the RTL rows from sign-off's bench,
coverage and mutants groups in the same run and from CI run ``ci-601356f``.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channel throughput (sustained workload) | at least 99.5 MS/s | 100.04 MS/s (`bench_channel_msps`) | bench `workload`, run `pass13` |
| Sample drops in the workload | 0 | 0 (the bench fails on a drop) | bench `workload`, run `pass13` |
| Bench runs | all pass | 18 of 18 items, `test_mode_exit` among them; the coincidence and clock select unit benches and the four-lane runs pass; on the bench of commit 6d731a9, with `port_rst_n` in the `pileup` run, 18 of 18 | sign-off bench, run `pass13`; CI, runs `ci-601356f` and `ci-6d731a9` |
| Line and branch coverage | 90% each | lines 99.6%, branches 98.5% | run `pass13`; CI |
| Mutants | 85% overall, 70% in control | 86.7% overall, 75.0% in control (survivors in `runs/mutants.rst`) | run `pass13`; CI, run `ci-6d731a9` |
| Ring output | valid 40 ns after the `ring_clk` edge (output delay 60 ns) | arrival 9.357 ns at slow, 5.759 ns at typical, 3.901 ns at fast | sign-off slack, run `pass13` |
| Setup and hold, every mode, slow and fast, extracted | clean | clean in every mode at slow, typical and fast; worst setup +0.134 ns (func, slow); worst hold +0.063 ns (func, slow), +0.068 ns at fast | sign-off slack, run `pass13`, by mode and corner in `runs/thirteenth_pass.rst` |
| Global route overflow | 0 | 0 | run `pass13` |
| Detailed route violations (router's count) | 0 | 0 after the whole design's routing and after the timing ECO's final rounds; sign-off's router check 0 markers | run `pass13` |
| DRC, main rules, and LVS | the kit's rules, no waiver | 0 markers, metal density included; LVS 27 of 27 items; the kit's extra rule decks not run on this GDS (see above) | sign-off drc and lvs, run `pass13` |
| Hold buffers | under 10% of cell area | 2.48% | `make checks` (hold_area), run `pass13` |
| Power, sustained workload | none (sets the IR case) | 95.28 mW at typical in func, from the activity of bench `workload` (zero delay, so glitch power is left out); clock power 46.52 mW | sign-off power, run `pass13` |
| Static IR drop, functional | 1.6% per rail at the workload's power | worst rail 1.35% (16.2 mV) at 95.28 mW | sign-off ir, run `pass13` |
| Static IR drop, shift | 2% per rail | VDD 0.31%, VSS 0.33% | `make checks` (shift_ir), run `pass13` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 places too close | `make checks` (tm2_spacing), run `pass13` |
| Stagger, 2 ns a group at typical | groups in order, each register within 1.5 ns of its group's mean | 1.96/1.80/2.16 ns at typical, 3.11/2.85/3.41 ns at slow, 1.35/1.24/1.49 ns at fast | `make checks` (stagger), run `pass13` |
| Shift select latch skew | the NOR that opens each latch at most 0.3 ns early on a fall or late on a rise | worst margin -0.074 ns (group 3's delayed rise at slow) against 0.3 ns | `make checks` (select_latch), run `pass13` |
| Clock-pin slew | 0.15 ns at slow on every clock pin; 0.195 ns on each clock pad's output and its one buffer's input (the pad's own limit, `doc/specification.rst`) | worst clock pin 0.137 ns (capture, slow), clock pad nets 0.182 ns (func, slow) | `make checks` (clock_slew), run `pass13` |
| Scan shift, MBIST, four-state reset on the final netlist | pass | 8 of 8 chains shift out after exactly their length (1,236 to 1,241 cycles), all 189 SRAM enable and clock pins held in shift, and no SRAM enable set while `rst_n` holds the chip after test mode; MBIST done, result 0; 0 unknown of 3,000 samples after reset | `make checks`, run `pass13` |
| Scan chain balance | within 10% | 0.4% (1,236 to 1,241 flops a chain) | `make checks` (floorplan_final), run `pass13` |
| Core utilisation at RTL freeze | 52% | 51.5% on the stitched placement (core 4.237 mm2) | `make checks` (floorplan_placed), run `pass13` |
| Cell count | 64,000 planned in the limits (twice the first estimate of 32,000), at most 96,000 | 49,413 cells of logic, buffers and ties aside (sign-off size group); 70,600 cells placed after the timing ECO | run `pass13` |

The functional IR limit of 1.6% at the workload's power stands for the
specification's 2% at 1.25 times that power (119 mW on run `pass13`),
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
| `make ci-units` | the coincidence unit bench, the clock block's shift select bench at each corner's stagger, and the chip bench's lane-sensitive runs at four lanes |
| `make ci-flow` | synthesis, floorplan, power grid, placement, region groups and scan stitching, failing on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply |
| `make ci-early` | `signoff run --early` on the stitched placement |
| `make ci-check` | the floorplan and scan check: utilisation, halos, pad order, macro orientation, chains, routing layers |

Each flow stage writes a checkpoint under `build/juazeiro/<stage>/` and reruns
only when the content of its inputs changes. `build/` is never committed.

The full chip is built and judged by `make signoff`. It runs every stage from
a clean checkout to the GDS, then `signoff run signoff/juazeiro.toml` and
`make checks` on it, and fails if either fails (an open sign-off passes).
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`. The
flow runs at 12 threads (`THREADS` in `flow/settings.mk`; results repeat
exactly at a fixed count). At 12 threads on this machine (15 cores), sharing
it with other runs, run ``pass13`` took 8 minutes to the stitched placement,
then 31 minutes for the clock trees, 45 for global route, 33 for detailed
route, 78 for the timing ECO and its fresh reports and 51 for the final
database and the fill; the sign-off run took about 55 minutes and the checks
about 70 beside it (53 of them the clock slew check). Run ``pass6`` came out
bit for bit as run ``pass5``, which shows that a build repeats at a fixed
thread count. On an existing build, sign-off and the checks can run side by
side without make's stage chain: `signoff run signoff/juazeiro.toml --out
build/signoff/juazeiro` and `make checks`, each with its exit status written
to `build/juazeiro/final/signoff.status` or `checks.status` as `make
signoff` does, then `make signoff-verdict`. Run ``pass13`` was judged so.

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
layout that sign-off did not judge or did not pass, or whose scan shift,
shift IR or MBIST check failed, and reads every view back before it writes
the manifest. `HANDOFF_IGNORE_VERDICT=1` builds the views of a failed
sign-off for trials only and marks them NOT A RELEASE. Release 1.2's
hand-off was written by `make handoff` on run ``pass13`` (40 files, 490 MB). Release 1.1.1's was written by `make bist-handoff` at commit 8e8328d's make
files on run ``bist2``. See `doc/integration.rst` and `doc/release.rst`.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design; only its SIGNOFF PASS counts as signed off. It also needs Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, the
IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow platform files under
`$FLOW_HOME` (bond pad views and RC settings, read where they lie).

One sign-off item is open with a reason that starts with `tool:`: the routing
check counts the signal ports' bond pad pins, which lie on TopMetal2 in the
kit's pad cells, as nets above Metal5. It was tried again with signoff 1.6d
on runs ``pass2`` to ``pass6``, on the rebuild ``runR`` of release 1.0.1, on
run ``pass9`` (release 1.1), alone on ``pass9``'s build, on run ``bist2``
(release 1.1.1), and on runs ``pass12`` and ``pass13`` (release 1.2), and
counted the same 41 nets each time. The project's floorplan and scan check
stands in for it by counting signal wires above Metal5 on the final database
(0 on runs ``pass6``, ``pass9``, ``bist2`` and ``pass13``).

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
