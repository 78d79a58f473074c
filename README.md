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

The picture shows the routed chip with its fill hidden (run ``pass2``). The
raw delay-line SRAMs of the two shaper lanes form the north row in the west
and their difference SRAMs the row near the south edge. The four position
tables lie in the east, two in the north row and two facing them lower down,
and the event buffer sits in the south-east under the event pads.

## Status

The design is **not signed off**. The RTL was frozen at commit 455ee88. The
second full pass (run ``pass2``, commit f059f5a) ran `make signoff` from a
clean checkout: synthesis, scan stitching, the clock trees, global and
detailed routing, the timing ECO, fill and the seal ring to a GDS, then
`signoff run signoff/juazeiro.toml` (every group, every mode and corner) and
the project's own checks. Items that fail are listed in `signoff/pending`
with their figures. The run records are `runs/second_pass.rst` and
`runs/clock_tree_route.rst` (first pass), and `runs/runs.csv` holds the run
table.

Sign-off on the final layout of run ``pass2``:

| Group | Result |
|---|---|
| lock, design, size, structure, bench, equiv, crossings, coverage, rtl, mutants, gatesim | pass |
| placement, macros, grid, antenna, power, ir, corners, parasitics, lvs (27 of 27) | pass |
| sdc, constrained, exceptions | pass |
| slack | 56 of 60: setup and hold pass in every mode at every corner; the one miss is the output hold of `evt_data[0]` at fast, -0.178 ns; the other three items ask for pending rows that now pass to be removed |
| clocks | fails: port skew at the test clock in shift (6.29 ns at slow, the four staggered groups) and capture (2.00 ns at slow, the ring port registers); clock pin slew 170.8 ps against 150 ps at typical (5 pins) |
| electrical | fails: slew 3.42 ns at slow (38 pins), an SRAM data input's slew at typical and fast, the test clock pad's load and slew, 435 fF on a fanout buffer and 99 fF on an event buffer SRAM output |
| routing | 5 of 8: the router's markers are gone; top_layer counts the bond pad port pins (a `tool:` row); two items ask for removed rows |
| drc, levels, goals, faults, record | had not reported when this status was written (see below) |

The kit's DRC decks started 13 minutes into the run. When this status was
written, 2 hours 15 minutes later, eight of the ten had ended and two were
still running flat on one core each (the main rule deck and the latch-up
rules), and the groups drc, levels, goals, faults and record wait for them.
The run therefore has no verdict here. The record check will fail in any case
until a run with `--record` has written `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channel throughput (sustained workload) | at least 99.5 MS/s | 100.04 MS/s | bench `workload`, commit 00d93aa |
| Sample drops in the workload | 0 | 0 | bench `workload`, commit 00d93aa |
| Bench runs | all pass | 18 of 18 items | sign-off bench group, run `pass2`; CI |
| Line and branch coverage | 90% each | passed | `signoff --only coverage`, CI |
| Mutants | 85% overall, 70% in control | 26 of 30 overall, control draw passed | `signoff --only mutants`, CI, `runs/mutants.rst` |
| Setup and hold, every mode, slow and fast, extracted | clean | sign-off: setup and hold pass in every mode and corner; output hold of `evt_data[0]` at fast -0.178 ns; flow's own fresh reading after the ECO: setup -0.016 ns and hold -0.060 ns at slow, hold +0.014 ns at fast | run `pass2`, `runs/second_pass.rst` |
| Global route overflow | 0 | 0 | run `groute-pass2` |
| Detailed route violations (router's count) | 0 | 0; antennas 0 after repair; sign-off's router check 0 markers | runs `route-pass2`, `eco-pass2`, `pass2` |
| Hold buffers | under 10% of cell area | 4.71% | `make checks` (hold_area), run `pass2` |
| Static IR drop, shift | 2% per rail | VDD 0.30%, VSS 0.33% (81.8 mW) with the script as committed; the run's own `make checks` read 15.7 W before the script left out the clock generated on the evt_clk port (see `signoff/pending`) | `make checks` (shift_ir), run `pass2` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 places too close | `make checks` (tm2_spacing), run `pass2` |
| Stagger, 2 ns a group at typical | groups in order | 2.42/1.87/2.16 ns at typical, 3.84/2.97/3.40 ns at slow, 1.63/1.29/1.48 ns at fast | `make checks` (stagger), run `pass2` |
| Clock-pin slew | tree target 0.15 ns | fails: 1.984 ns at slow in test modes (the test clock pad's net), 0.519 ns in func | `make checks` (clock_slew), `signoff/pending` |
| Scan shift, MBIST, four-state reset on the final netlist | pass | 8 of 8 chains; MBIST result 0; 0 unknown outputs | `make checks`, run `pass2` |
| Scan chain balance | within 10% | 0.5% (1,230 to 1,236 flops a chain) | `make checks` (floorplan_final), run `pass2` |
| Core utilisation at RTL freeze | 52% | 51.3% on the stitched placement (cells 1.056 mm2, macros 1.120 mm2, core 4.237 mm2) | `make ci-check`, run `freeze` |
| Cell count | about 32,000 (estimate) | 49,061 without tie cells at synthesis, 72,071 cells after the ECO | run `eco-pass2` |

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
`make checks`, and fails if either fails. On this machine (15 cores, the flow
at 8 threads) the stages from the clock tree to the GDS took 2 hours 25
minutes in run ``pass2`` (clock tree 17 minutes, global route 28, detailed
route 26, ECO 64), the sign-off run over 2 hours 30 minutes without ending (its DRC decks most
of it), and the checks about 20 minutes when run on their own.

| Target | What it builds |
|---|---|
| `make synth` ... `make scan` | synthesis, floorplan, power grid, placement, region groups, scan stitching |
| `make cts` | clock trees, group balancing and timing repair; hold of the event clocks at the fast corner alone |
| `make groute` | antenna diodes at the SRAM pins, global route, repair and antenna rounds |
| `make route` | fill, detailed route, antenna rounds, extracted timing at each corner alone |
| `make eco` | the scripted timing ECO on the routed database: group and ADC tree balance, setup and hold at both corners, the design routed again, hold at each corner alone, routed once more, and timing read afresh at each corner |
| `make final` | final database and netlist, GDS with seal ring and fill, the layout picture |
| `make checks` | the project's own checks on the final layout (`build/juazeiro/checks/summary.txt`) |
| `make handoff` | the hand-off views, after a sign-off run (see `doc/integration.rst`) |

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design; only its SIGNOFF PASS counts as signed off. It also needs Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, the
IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow platform files under
`$FLOW_HOME` (bond pad views and RC settings, read where they lie).

One sign-off item is open with a reason that starts with `tool:`: the routing
check counts the signal ports' bond pad pins, which lie on TopMetal2 in the
kit's pad cells, as nets above Metal5. It was tried again with signoff 1.6d
on run ``pass2`` and counted the same 41 nets. The project's floorplan and
scan check stands in for it by counting signal wires above Metal5 on the final
database (0 on run ``pass2``).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `juazeiro_chip` |
| `tb/` | the self-checking chip testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases and the benches of the project's own scripts |
| `flow/` | synthesis and OpenROAD scripts, settings, and the constraints of each mode |
| `scripts/` | the project's own checks beside `signoff` |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and records of the runs that decided something |
