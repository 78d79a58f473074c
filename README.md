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

The picture shows the routed chip with its fill hidden (run ``eco-2300``). The
raw delay-line SRAMs of the two shaper lanes form the north row in the west
and their difference SRAMs the row near the south edge. The four position
tables lie in the east, two in the north row and two facing them lower down,
and the event buffer sits in the south-east under the event pads.

## Status

The design is **not signed off**. The RTL was frozen at commit 455ee88. The
first full pass took it from synthesis through scan stitching, the clock
trees, global and detailed routing, a timing ECO, fill and the seal ring to a
GDS, and ran `signoff run signoff/juazeiro.toml` (every group, every mode and
corner) and the project's own checks on it. Items that fail are listed in
`signoff/pending` with their figures. The run record is
`runs/clock_tree_route.rst`, and `runs/runs.csv` holds the run table.

Sign-off on the final layout of run `eco-2300` (one `signoff run` of every
group, started by hand on the output of `make final`):

| Group | Result |
|---|---|
| lock, design, size, structure, bench, equiv, crossings, coverage, rtl, mutants, gatesim | pass |
| placement, macros, grid, antenna, power, ir, corners, parasitics | pass |
| lvs | pass (27 of 27) |
| sdc, constrained, exceptions | pass |
| routing | fails: 19,396 minimum-area markers (patches dropped by extraction before the database was written), 5 Metal2 spacing markers, and the bond pad port pins counted above Metal5 |
| slack | fails: func setup -0.204 ns at slow (5 endpoints, `event_order` arrival compare), func hold -0.172 ns at slow, -0.091 ns at typical, -0.003 ns at fast (6, 3 and 1 endpoints), shift output setup -0.589 ns at slow (evt_clk through the stagger lines); capture passes |

| clocks | fails: port skew at the test clock in shift (4.35 ns at slow, the four staggered groups) and capture (1.61 ns at slow, ADC port registers); clock pin slew 158.9 ps against 150 ps at typical (5 pins); the functional ADC port skew now passes |
| electrical | fails: slew 3.3 ns at slow on 17 pins (net of `_052488_`), 80 fF on the event buffer's data outputs against 64 fF |

The groups drc, levels, goals, faults and record had not reported when this
status was written, 80 minutes into the run (the DRC decks alone had
run for 65 minutes), so the run has no verdict here.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channel throughput (sustained workload) | at least 99.5 MS/s | 100.04 MS/s | bench `workload`, commit 00d93aa |
| Sample drops in the workload | 0 | 0 | bench `workload`, commit 00d93aa |
| Bench runs | all pass | 12 of 12 | `signoff --only lock,design,bench`, CI |
| Line and branch coverage | 90% each | passed | `signoff --only coverage`, CI |
| Mutants | 85% overall, 70% in control | 26 of 30 overall, control draw passed | `signoff --only mutants`, CI, `runs/mutants.rst` |
| Setup and hold, every mode, slow and fast, extracted | clean | sign-off: see the summary above; flow's own reading after the ECO: func setup +0.115 ns and hold -0.162 ns at slow, hold -0.057 ns at fast | run `eco-2300`, `runs/clock_tree_route.rst` |
| Global route overflow | 0 | 0 (17.85% usage) | run `groute-2300` |
| Detailed route violations (router's count) | 0 | 0 after 6 iterations; antennas 0 after repair | runs `route-2300`, `eco-2300` |
| Hold buffers | under 10% of cell area | 3.02% | `make checks` (hold_area), run `eco-2300` |
| Static IR drop, shift | 2% per rail | VDD 0.30%, VSS 0.33% | `make checks` (shift_ir), run `eco-2300` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 places too close | `make checks` (tm2_spacing), run `eco-2300` |
| Stagger, 2 ns a group at typical | groups in order | fails: 0.83/1.97/2.05 ns at typical (first line cut by repair) | `make checks` (stagger), `signoff/pending` |
| Clock-pin slew | tree target 0.15 ns | fails: 1.314 ns at slow in test modes | `make checks` (clock_slew), `signoff/pending` |
| Scan shift, MBIST, four-state reset on the final netlist | pass | 8 of 8 chains; MBIST result 0; 0 unknown outputs | `make checks`, run `eco-2300` |
| Scan chain balance | within 10% | 0.5% (1,230 to 1,236 flops a chain) | `make ci-check`, run `eco-2300` |
| Core utilisation at RTL freeze | 52% | 51.3% on the stitched placement (cells 1.056 mm2, macros 1.120 mm2, core 4.237 mm2) | `make ci-check`, run `freeze` |
| Cell count | about 32,000 (estimate) | 49,061 without tie cells at synthesis, 70,521 cells after the ECO | run `eco-2300` |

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
at 8 threads) the stages took about 2 hours in the first full pass, the
sign-off run about 40 minutes and the checks 20 minutes.

| Target | What it builds |
|---|---|
| `make synth` ... `make scan` | synthesis, floorplan, power grid, placement, region groups, scan stitching |
| `make cts` | clock trees, group balancing and timing repair; hold of the event clocks at the fast corner alone |
| `make groute` | antenna diodes at the SRAM pins, global route, repair and antenna rounds |
| `make route` | fill, detailed route, antenna rounds, extracted timing at each corner alone |
| `make eco` | the scripted timing ECO on the routed database, routed again |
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
kit's pad cells, as nets above Metal5. The project's floorplan and scan check
stands in for it by counting signal wires above Metal5 on the final database.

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
