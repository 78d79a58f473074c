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

The picture shows the routed chip of release 1.1.1 with its fill hidden (run
``bist2``, drawn by the flow's picture step). The
raw delay-line SRAMs of the two shaper lanes form the north row in the west
and their difference SRAMs the row near the south edge. The four position
tables lie in the east, two in the north row and two facing them lower down,
and the event buffer sits in the south-east under the event pads.

## Status

The design is **not signed off**. The main branch holds release 1.2's RTL
and constraints, which repair seven faults of release 1.1.1
(`runs/repairs_1_2.rst`): pile-up and pairing across the wrap of the 32-bit
internal time, a BIST start written together with `CORE_RESET`, `rst_n`
during a BIST run, assertions that looked back across an `rst_n` with no clock
edge, `SAMPLE_COUNT` at four lanes, extra clock pulses when `scan_en` changes
between shift and capture, and a `ring_dout` constraint weaker than the
interface's 40 ns. Release 1.2 has no layout yet. Its `make signoff` runs
(``pass11``, then ``pass11b`` on the RTL with the review's fix; 12 threads,
from an empty build folder) had not reached the final database at the close
of the session that started them, so sign-off, the
project checks and the hand-off have no figures on it (`signoff/pending`).
Its RTL passes the bench (18 of 18), coverage and mutants, and its stitched
placement passes the CI flow checks. A review of the changed units
(`doc/design_review.rst`, R3-1 to R3-4) led to one more RTL fix, in the BIST
controller's reset, and leaves one item for the layout (the select latch's
skew).

The last complete layout is release 1.1.1 (tag `release-1.1.1`, commit
8e8328d), which has the faults above. Sign-off's verdict on it is SIGNOFF
OPEN, with one `tool:` row (below); the project's checks pass 11 of 11 on it,
and its hand-off was written without overrides. The rest of this section and
the layout rows of the targets table describe it. Its RTL was frozen at
commit 455ee88.

Release 1.1.1 (tag `release-1.1.1`) is a functional ECO on release 1.1's
final database. The frozen RTL holds the SRAMs' BIST chip enables at 0 in
both test modes but not their BIST write and read enables, which follow two MBIST scan flops in
shift. The patch `eco/bist_enables.patch` adds the two gates to the SRAM
wrappers in a copy of the RTL, and the script `flow/scripts/eco_bist.tcl`
puts one gate at the root of each enable's buffer tree, routes the seven nets
that it changes again, and keeps every other cell where it was. It has its own sign-off
configuration (`signoff/juazeiro_bist.toml`) with the same limits, a frozen
table on release 1.1's database and goals of at most two added cells. Its run
is ``bist2`` (`runs/bist_eco.rst`): `make bist-signoff SIGNOFF_FLAGS=--record`
at 6 threads on run ``pass9``'s build folder, about 2 hours with fill,
sign-off and checks. From release 1.2 the RTL holds the two gates, and the
ECO's make file (`flow/bist.mk`), patch, script and configuration run at
commit 8e8328d; the Makefile no longer includes them.

Release 1.1 (commit 230205b, tag `release-1.1`, run ``pass9``,
`runs/ninth_pass.rst`) rebuilt the clock trees: each clock pad drives one
small buffer at its pin, the four core group muxes stand where the core clock
has passed the SRAM in front of its pad, no clock net with more than one load
joins loads that it can reach only round an SRAM, and each clock gate drives
a small buffer put in after the tree (`doc/specification.rst`, Clock trees).
Against release 1.0.1 (commit 4352cb6, run ``pass6``) the core clock's
insertion delay at slow fell from about 3.1 to 2.4 ns, the clock buffers from
45.17 to 42.47 mW, the worst setup rose from +0.257 to +0.345 ns and the
thinnest hold at slow from +0.036 to +0.094 ns, and the clock slew check
passes (worst clock pin 0.136 ns at slow against 0.15 ns). Its own layout
fails the scan shift check on the BIST enables, so `make handoff` refused it.
`doc/release.rst` gives the releases side by side.

Items that stay open are listed in `signoff/pending` with their figures. The
run records are `runs/repairs_1_2.rst`, `runs/bist_eco.rst`, `runs/ninth_pass.rst`,
`runs/seventh_pass.rst`, `runs/clock_rebuild.rst`, `runs/sixth_pass.rst`,
`runs/clock_slew_trial.rst`, `runs/fifth_pass.rst`, `runs/fourth_pass.rst`,
`runs/third_pass.rst`, `runs/second_pass.rst` and `runs/clock_tree_route.rst`
(first pass); `runs/runs.csv` holds the run table and `runs/signoff.csv` the
figures that the record check compares.

Sign-off on the final layout of run ``bist2``: SIGNOFF OPEN, 29 groups pass,
routing is open on its `tool:` row. The project's checks pass 11 of 11.

| Group | Result |
|---|---|
| lock, design, size, structure, bench (18 of 18 on the patched RTL), equiv, crossings, coverage, rtl, mutants, gatesim | pass |
| frozen, goals | pass: against release 1.1's database, ports, clock tree, logic (but the 13 SRAMs), placement, pins and outline unchanged; 2 cells added, 0 removed, moved or resized; 10 nets routed again |
| placement, macros, grid, antenna, power, ir, corners, parasitics, drc, lvs | pass (DRC 0 markers on the main rules) |
| slack | pass in every mode at slow, typical and fast: worst setup +0.345 ns (func, slow), worst hold +0.071 ns (shift and capture, fast), +0.094 ns at slow; the nine event outputs hold at every corner (+0.361 ns at fast) |
| clocks | pass: port skew at the test clock 1.395 ns in capture at slow (bar 1.5 ns) |
| electrical | pass: no slew, load or fanout over a limit in any mode or corner |
| sdc, constrained, exceptions | pass |
| routing | open: top_layer counts the bond pad port pins (a `tool:` row); the router's checks pass |
| levels, faults, rebuilt | not applicable (no hardened block, no listed fault, nothing rebuilt) |
| record | written to `runs/signoff.csv` by this run (`--record`), not compared |

`signoff run signoff/juazeiro_bist.toml --release` on the same build:
SIGNOFF FAIL, 30 groups pass (lock and the record check among them, 16 of 16
figures equal to `runs/signoff.csv`), and routing fails on the same
`top_layer` item, since a release run allows no open row.

The kit's extra rule decks are left out of sign-off: `decks.extra_rules =
false`, as a release run does for a design of over 10,000 cells, because
sign-off runs each part flat on one core and the main and latch-up parts had
not ended after 3 hours 8 minutes on run ``pass2``. Sign-off prints this on
every run. Run by hand with KLayout in deep mode, with the rule files that
sign-off writes, all six parts of the extra deck ended with 0 markers on
release 1.1's GDS (the n-well part in 100 minutes, LU.c and LU.c1 in about
5 hours each on 2 threads). On release 1.1.1's GDS the same way, all six
parts ended with 0 markers (`doc/release.rst`). The kit's antenna deck, run by hand on release 1.0.1's
layout, found 0 markers.

The targets below give release 1.1.1's layout figures (run ``bist2``) and
release 1.2's RTL figures (runs ``bench-1.2`` and ``units-1.2``), each row
naming its run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channel throughput (sustained workload) | at least 99.5 MS/s | 100.04 MS/s (`bench_channel_msps`) | bench `workload`, runs `bist2` (release 1.1.1) and `bench-1.2` |
| Sample drops in the workload | 0 | 0 (the bench fails on a drop) | bench `workload`, run `bist2` |
| Bench runs | all pass | 18 of 18 items on release 1.2's RTL, with the new tests; the coincidence and clock select unit benches and the four-lane runs pass (`runs/repairs_1_2.rst`) | `signoff run --only ...,bench`, runs `bench-1.2` and `units-1.2`; CI |
| Line and branch coverage | 90% each | lines 99.6%, branches 98.4% | run `bench-1.2`; CI |
| Mutants | 85% overall, 70% in control | 90.0% overall, 75.0% in control (release 1.1.1: 86.7% and 75%) | run `bench-1.2`; CI, `runs/mutants.rst` |
| Ring output | valid 40 ns after the `ring_clk` edge | release 1.2 constrains it (output delay 60 ns); estimate on its stitched placement, ideal clocks, slow: arrival 5.2 ns; no layout figure yet | run `ciflow-1.2` |
| Setup and hold, every mode, slow and fast, extracted | clean | sign-off: clean in every mode at slow, typical and fast; worst setup +0.345 ns (func, slow); worst hold +0.071 ns (shift and capture, fast), +0.094 ns at slow (func); the event outputs hold at every corner | run `bist2`, by mode and corner in `runs/bist_eco.rst` |
| Global route overflow | 0 | 0 | run `pass9` (global route as trial `tree8`) |
| Detailed route violations (router's count) | 0 | 0 after the whole design's routing, after the timing ECO's final rounds and after the functional ECO; antennas 0 after repair; sign-off's router check 0 markers | runs `pass9` and `bist2` |
| DRC, main rules, and LVS | the kit's rules, no waiver | 0 markers, metal density included; LVS 27 of 27 items; the kit's extra rule decks left out of sign-off (see above) | sign-off drc and lvs, run `bist2` |
| Hold buffers | under 10% of cell area | 2.60% | `make checks` (hold_area), run `bist2` |
| Power, sustained workload | none (sets the IR case) | 93.84 mW at typical in func, from the activity of bench `workload` (zero delay, so glitch power is left out); clock buffers 42.47 mW on release 1.1 | sign-off power, runs `bist2` and `pass9` |
| Static IR drop, functional | 1.6% per rail at the workload's power | VDD 1.26%, VSS 1.31% (15.7 mV) at 93.84 mW | sign-off ir, run `bist2` |
| Static IR drop, shift | 2% per rail | VDD 0.38%, VSS 0.52% | `make checks` (shift_ir), run `bist2` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 places too close | `make checks` (tm2_spacing), run `bist2` |
| Stagger, 2 ns a group at typical | groups in order, each register within 1.5 ns of its group's mean | 1.91/1.85/2.02 ns at typical, 3.03/2.93/3.19 ns at slow, 1.31/1.27/1.39 ns at fast | `make checks` (stagger), run `bist2` |
| Clock-pin slew | 0.15 ns at slow on every clock pin; 0.195 ns on each clock pad's output and its one buffer's input (the pad's own limit, `doc/specification.rst`) | passes: 0 pins over in func, shift and capture at slow, typical and fast; worst clock pin 0.136 ns at slow (a level-one buffer input of a gated tree), clock pad nets 0.182 ns; release 1.0.1: 0.227 ns and 0.261 ns | `make checks` (clock_slew), run `bist2`; by pin class in `runs/ninth_pass.rst` |
| Scan shift, MBIST, four-state reset on the final netlist | pass | 8 of 8 chains shift out after exactly their length (1,233 cycles), and all 189 SRAM enable and clock pins are held in shift; MBIST result 0; 0 unknown outputs. Release 1.1's own layout fails scan shift (26 BIST enable pins toggle, `signoff/pending`) | `make checks`, runs `bist2` and `pass9` |
| Scan chain balance | within 10% | 0.0% (1,233 flops a chain) | `make checks` (floorplan_final), run `bist2` |
| Core utilisation at RTL freeze | 52% | 51.3% on the stitched placement (cells 1.054 mm2, macros 1.120 mm2, core 4.237 mm2); release 1.2's RTL 51.5% (cells 1.062 mm2) in the same core | `make checks` (floorplan_placed), run `pass9`; `make ci-check`, run `ciflow-1.2` |
| Cell count | 64,000 planned in the limits (twice the first estimate of 32,000), at most 96,000 | 49,014 cells of logic, buffers and ties aside (sign-off size group); 70,163 cells placed after the timing ECO (release 1.0.1: 70,359), and 2 more after the functional ECO | runs `bist2` and `pass9` |

The functional IR limit of 1.6% at the workload's power stands for the
specification's 2% at 1.25 times that power (117 mW on run `bist2`),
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
exactly at a fixed count). At 6 threads on this machine (15 cores) run
``pass9`` took 7 minutes to the stitched placement, then 34 minutes for the
clock trees, 34 for global route, 84 for detailed route, 247 for the timing
ECO and its fresh reports and 61 for the final database and the fill; the
sign-off run took 58 minutes and the checks 71 (55 of them the clock slew
check), about 10 hours in all. Run ``pass6`` came out bit for bit as run
``pass5``, which shows that a build repeats at a fixed thread count.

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
sign-off for trials only and marks them NOT A RELEASE. Release 1.1.1's
hand-off was written by `make bist-handoff` at commit 8e8328d's make files on
run ``bist2`` (39 files, 512 MB, about 7 minutes). See `doc/integration.rst`
and `doc/release.rst`.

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
run ``pass9`` (release 1.1), alone on ``pass9``'s build, and on run ``bist2``
(release 1.1.1), and counted the same 41 nets each time. The project's
floorplan and scan check stands in for it by counting signal wires above
Metal5 on the final database (0 on runs ``pass6``, ``pass9`` and ``bist2``).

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
