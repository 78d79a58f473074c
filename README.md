# Juazeiro-PSD

Juazeiro-PSD is a 16-channel charge-division position processor for banks of
helium-3 neutron tubes. Sixteen external ADCs read eight tubes at both ends.
The chip shapes each channel with a recursive trapezoidal filter, pairs the
peaks of a tube's two ends, computes the neutron's position along the tube
with a pipelined divider and an interpolated correction table, and sends
time-ordered events on an 8-bit port. A daisy-chained register ring
configures it. It is a full chip in IHP SG13G2: a 120 MHz core, 13 SRAM
macros, 65 pads and scan in four staggered clock groups.

![Placed chip](doc/images/juazeiro_placed.png)

The picture shows the trial placement: the eight delay-line SRAMs of the two
shaper lanes in the west, the four position tables and the event buffer in
the east, and the ADC and event pads on the south edge.

## Status

The design is **not signed off**. The RTL, its testbench and reference model,
the constraints of the three modes and the flow through placement and scan
stitching are in place, and a first clock tree and global route have run.
Detailed routing, extraction, the GDS and the full sign-off run are not done
yet, so the timing, IR and layout targets below are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channel throughput (sustained workload) | at least 99.5 MS/s | 100.04 MS/s | bench `workload`, commit 00d93aa |
| Sample drops in the workload | 0 | 0 | bench `workload`, commit 00d93aa |
| Bench runs | all pass | 12 of 12 | `signoff --only lock,design,bench`, commit 00d93aa |
| Line and branch coverage | 90% each | passed | `signoff --only coverage`, commit 700af3e |
| Mutants | 85% overall, 70% in control | 26 of 30 overall, control draw passed | `signoff --only mutants`, commit 089fe92, `runs/mutants.rst` |
| Setup, slow corner, functional | WNS at least 0 | -0.393 ns placed, ideal clocks, before timing repair (commit 455ee88) | `runs/trial_placement.rst` |
| Setup and hold, slow and fast, all modes, routed | clean | not routed; after the first clock tree func slow setup -1.953 ns, hold -6.856 ns at fast; global route overflow 87 | `runs/clock_tree_groute.rst` |
| Hold buffers | under 10% of cell area | 2.54% after the first clock tree, by the stage's own count | `runs/clock_tree_groute.rst` |
| Scan chain balance | within 10% | 1.0% or less (about 1,230 flops a chain) | `make ci-check` |
| Static IR drop, functional, 1.25 x workload | 2% per rail (1.6% at the workload) | 0.78% (VSS) estimated at 20% activity, placed with clock tree, not routed | `runs/power_grid.rst` |
| Static IR drop, shift | 2% per rail | 0.40% (VSS) estimated, placed with clock tree, not routed | `scripts/shift_ir.py`, `runs/power_grid.rst` |
| Core utilisation at RTL freeze | 52% | 51.3% on the stitched placement at a 2300 um die (RTL not frozen) | `make ci-check` |
| Cell count | about 32,000 (estimate) | 48,942 without tie cells | `runs/trial_placement.rst` |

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

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design; only its SIGNOFF PASS counts as signed off. It also needs Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, the
IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow platform files under
`$FLOW_HOME` (bond pad views and RC settings, read where they lie).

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
