Seventh and eighth full passes
==============================

The clock trees were rebuilt at their causes on main (``runs/clock_rebuild.rst``),
and run ``tree5`` took that structure through detailed routing. Two full
passes then ran side by side, each one ``make signoff SIGNOFF_FLAGS=--record``
at 6 threads in a git worktree of its own:

- ``pass7`` from commit afd2630 (the structure of ``tree5``), with an empty
  build folder.
- ``pass8`` from commit f7443d8, which adds one change to the tree stage
  (below). Its build folder started with copies of the stages up to scan
  stitching from the main build, whose inputs are the same as ``pass7``'s
  (the stitched placement has the same checksum in both, 25e54e3e), so it
  started at the tree stage.

The RTL stays frozen at 455ee88.

Change in ``pass8``: a buffer at each clock gate
------------------------------------------------

On ``tree5``'s routed and extracted wires the 30 worst clock pins at slow
were all outputs of the kit's clock gate (``sg13g2_slgcp_1``) and the input of
the one buf_16 that each drives, at 0.140 to 0.148 ns against 0.15 ns. The
clock gate comes in size 1 only, with a transition of 0.16 ns at slow into
23 fF, and the buf_16's input alone is 16 fF. On the global route estimate
the same pins read 0.150 to 0.157 ns, so the tree missed its target there.

``pass8`` puts a ``sg13g2_buf_4`` (3.5 fF) beside each of the 79 clock gates
before the tree is built, and the gated tree starts at that buffer
(``CLOCK_GATE_BUFFER``).

Tree stage and global route
---------------------------

``pass7``'s tree stage and global route have the same checksums as
``tree5``'s (md5 a1bae454 for the tree stage, bef2e22e for global route),
and its detailed route too (428043b5), so ``pass7`` repeats ``tree5`` up to the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass7`` (= ``tree5``)
     - ``pass8``
   * - tree stage, setup / hold at slow after repair, func
     - -0.030 / +0.087 ns
     - +0.085 / +0.100 ns
   * - clock pins over 0.15 ns at slow on the placement estimate
     - 16 (worst 0.159 ns)
     - 16 (worst 0.157 ns)
   * - global route, minutes
     - 20
     - 44
   * - global route, setup / hold at slow, func
     - +0.005 / +0.060 ns
     - -0.047 / +0.070 ns
   * - global route, hold at fast, func / capture
     - +0.046 / +0.001 ns
     - -0.016 / +0.050 ns
   * - clock pins over 0.15 ns at slow on the global route estimate
     - 26 (worst 0.157 ns, clock gate outputs)
     - 0 (worst 0.143 ns, a repeater after group 0's mux)
   * - detailed route, setup / hold at slow, func (extracted)
     - -0.003 / -0.119 ns
     - -0.235 / -0.816 ns
   * - detailed route, hold at fast, func
     - -0.022 ns
     - -0.287 ns

The 16 pins over on the placement estimate in both runs are the inputs of
the level-one buffers of the largest gated trees (eight buf_16 loads over
about 420 um), which that estimate rates at a single wire resistance of
2.49 ohm/um, and the outputs of the clock muxes, where the estimate reads the
select input's arc (``test_mode``, a constant net with a 2.5 to 3.2 ns
transition). On the routed wires of ``tree5`` those pins read 0.14 ns or less.

``pass8`` met the clock pin target on the global route estimate, but the
gate buffers moved the gated trees. The tree builder placed each gated
tree's root at its loads rather than beside the gate, and the clock net
buffering then bridged the gap from the gate's buffer with up to three
repeaters. The flops of the lanes' gated trees are clocked about 0.5 ns later
than on ``pass7`` (placement estimate at slow, func; clock arrival):

.. list-table::
   :header-rows: 1

   * - Clock arrival at the flops of a group (ns)
     - ``pass7``: median / 95% / max
     - ``pass8``: median / 95% / max
   * - group 0 (lane 0)
     - 3.977 / 4.283 / 4.756
     - 3.974 / 4.848 / 5.294
   * - group 1 (lane 1)
     - 6.899 / 7.291 / 7.773
     - 6.952 / 7.778 / 8.268
   * - groups 2 and 3
     - the same
     - the same

That skew inside the lane groups came out as hold at detailed route: -0.816 ns
at slow and -0.287 ns at fast, against -0.119 and -0.022 ns on ``pass7``.

The pictures ``doc/images/clock_tree_tree5.png`` (``pass7``'s tree) and
``doc/images/clock_tree_pass8.png`` show it: on ``pass8`` long single-load
nets (red) run from the gates in the middle of the core to the gated trees'
roots among the lanes' flops in the west.

Trial ``tree8``: the buffer after the tree
------------------------------------------

A third variant, not committed, puts the same buffer beside each clock gate
after the tree is built (after the split of nets across macros, before the
clock net buffering), so the gated tree keeps its root where the tree builder
put it and the gate's net stays short. It ran in a scratch worktree of
afd2630 from the same stitched placement, on two cores beside the passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass7``
     - ``tree8``
   * - tree stage, setup / hold at slow after repair, func
     - -0.030 / +0.087 ns
     - -0.129 / +0.107 ns
   * - clock arrival at group 0's flops: median / 95% / max
     - 3.977 / 4.283 / 4.756 ns
     - 3.989 / 4.333 / 4.807 ns
   * - clock pins over 0.15 ns on the placement estimate
     - 16 (0.159 ns)
     - 16 (0.157 ns)
   * - global route, setup / hold at slow, func
     - +0.005 / +0.060 ns
     - -0.015 / +0.099 ns
   * - global route, hold at fast, func / capture
     - +0.046 / +0.001 ns
     - +0.058 / +0.048 ns
   * - clock pins over 0.15 ns on the global route estimate
     - 26 (0.157 ns)
     - 0 (0.143 ns, the repeater after group 0's mux)

The gated flops move by the buffer's delay alone (about 0.05 ns), hold at
global route is better in every fast scene, and the clock pins meet their
target on the global route estimate with 7 ps to spare. Setup at the tree
stage reads worse on the same clock gate enable path as ``pass7``'s
(``u_core.cfg[25]`` into the peak gates of lane 1, whose enable net has a
2.3 ns transition), which global route's repair brought to -0.015 ns.

ECO and final layout of ``pass7``
---------------------------------

The ECO took 147 minutes (``pass6``: 85). It balanced the core groups to
2.410, 2.394, 2.423 and 2.413 ns at slow on the extracted wires (``pass6``:
about 3.1 ns) with no group delay buffer, routed the whole design again, and
ran its two final rounds (273 and 54 cells, 347 and 96 nets routed again,
router 0 violations). Its fresh single-corner sessions read:

.. list-table::
   :header-rows: 1

   * - Scene
     - ``pass6`` setup / hold (ns)
     - ``pass7`` setup / hold (ns)
   * - func slow
     - +0.114 / +0.005
     - +0.061 / +0.057
   * - shift slow
     - not recorded
     - +12.376 / +0.205
   * - capture slow
     - not recorded
     - +5.966 / +0.205
   * - func fast
     - hold +0.059
     - +2.440 / +0.056
   * - shift fast
     - not recorded
     - +17.188 / +0.050
   * - capture fast
     - not recorded
     - +10.768 / +0.050

Hold at slow in func, the thinnest margin of release 1.0.1, went from
+0.005 to +0.057 ns in the flow's own reading. The final database has 70,201
cells, 2,736 of them clock tree cells, and 2,028 hold cells (2.66% of the
cell area).

The project's clock slew check on ``pass7``'s final database (run by hand as
soon as the final stage had written it) fails at slow by 0.1 ps, at the two
pins of one clock gate's net:

.. code-block:: text

   clock_slew: capture slow: clkbuf_0_u_core.g_lane[1].u_lane.g_first_sum[2].gated_clk/A at 0.150 ns (tree limit)
   clock_slew: capture slow: u_core.g_lane[1].u_lane.g_first_sum[2].u_gate.u_cell/GCLK at 0.150 ns (tree limit)
   clock_slew: capture slow: 16186 clock pins, parasitics extracted, worst 0.150 ns at clkbuf_0_u_core.g_lane[1].u_lane.g_first_sum[2].gated_clk/A, 2 over 0.15 ns
   clock_slew: capture slow: 2 pins of clock pad nets, worst 0.180 ns at u_pad_test_clk/p2c, 0 over 0.195 ns

The session reads 0.1501 ns. It is the net that stood at 0.148 ns before the
ECO, which routed it again. Every other clock pin is under 0.15 ns, and the
clock pad nets are under their 0.195 ns. This is the pin that ``pass8``'s
change takes off the clock gate.

Insertion delay on the final layouts
------------------------------------

The core clock's insertion delay at slow in func, read on each final
database with the flow's extraction of its wires: the mean clock network
delay at 41 flops of each group, split at one flop of each group into the
parts ahead of its mux. The group tree is the mean less those parts.
``pass6`` is its rebuild ``runR``.

.. list-table::
   :header-rows: 1

   * - Part (ns), groups 0 / 1 / 2 / 3
     - ``pass6``
     - ``pass7``
   * - input pad
     - 0.163
     - 0.104
   * - pad buffers and root, to the group muxes
     - 1.059 / 1.059 / 1.079 / 1.222
     - 0.361
   * - group balance buffers
     - 0.436 / 0.298 / 0.235 / 0
     - 0.201 / 0.394 / 0.370 / 0.105
   * - group mux
     - 0.182 / 0.183 / 0.173 / 0.193
     - 0.183 / 0.184 / 0.178 / 0.179
   * - group tree, to the register
     - 1.325 / 1.397 / 1.478 / 1.511
     - 1.544 / 1.347 / 1.424 / 1.683
   * - insertion delay (mean)
     - 3.165 / 3.100 / 3.128 / 3.089
     - 2.393 / 2.390 / 2.437 / 2.432

The root lost 0.7 to 0.86 ns and the pad 0.06 ns, and the group trees of
groups 0 and 3 took 0.2 ns of it back, since they now start in the north.
The insertion delay fell by 0.7 ns, from 38% to 29% of the period. The
balance buffers still add 0.1 to 0.4 ns ahead of three muxes, because the
group trees differ by up to 0.34 ns, and the group with the longest tree
(group 3) carries the least.

Clock power
-----------

Sign-off's power group (``signoff run --only power``) on release 1.0.1's
rebuild ``runR`` reads 96.45 mW at typical in func. Summed by class from the
group's per-instance listing, the clock buffers (tree builder, clock net
buffers, splits, group balance and pad buffers, 2,841 cells) take 45.17 mW,
47% of the chip, the flops and latches 36.10 mW, the pads 11.46 mW, the
clock gates, muxes and delay lines 0.29 mW, the SRAMs 0.22 mW and the rest of
the logic 3.22 mW. The activity comes from a simulation without cell delays,
so glitch power is left out. On ``pass7``'s sign-off run the chip reads
94.05 mW, and its 2,481 clock buffers 42.65 mW (45%): 2.5 mW less for the
clock, from 360 fewer clock buffers and 0.7 ns less insertion delay.

Other checks run beside the passes
----------------------------------

- ``signoff run --only routing`` on ``runR`` with signoff 1.6d: the routing
  check's ``top_layer`` again counts the 41 bond pad port pins on TopMetal2,
  so its ``tool:`` row stands. The other five items pass.
- The kit's extra rule decks on ``runR``'s GDS (sign-off's drc group with
  ``extra_rules = true`` in a scratch copy of the configuration, three cores,
  started at 23:21): the latch-up parts LU.a, LU.d and LU.d1 and the part of
  88 rules from M1.c on ended with 0 markers, and the main decks with only the
  ``Pad.fR`` markers that sign-off notes and does not count (886). The part
  with LU.c and LU.c1 ended after about 6 hours with 0 markers. The n-well
  part (179 outputs from NW.a on) had not ended after 7 hours, when it was
  stopped at the session's close. No n-well rule has a result yet.

Sign-off of ``pass7``
---------------------

``signoff run signoff/juazeiro.toml --record`` on ``pass7``'s final layout
read SIGNOFF FAIL: 26 groups pass, ``routing`` is open on its ``tool:`` row,
and ``clocks`` failed the test clock's port skew in shift at every corner
(4.93 ns at slow against 1.5 ns, 10 of 15 port registers over).

The cause was the configuration, not the layout. The shift port registers
listed under ``timing.offset`` are the scan chain ends, written by
``scripts/offset_registers.py`` from the chains report. The macro set-back of
the clock rebuild moved the stitched placement, so the chains end elsewhere,
and the list still named release 1.0.1's chain ends (the project's
``offset_registers`` check fails the same way). The list was written again
from the chains of the current stitched placement (commit 9ef91da), which
``pass7`` and ``pass8`` share. ``signoff run --only clocks`` with it on
``pass7``'s build passes, 18 of 18 items. The same mistake was made once
before, on ``pass4``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``pass6``
     - ``pass7``
   * - worst setup, every mode and corner
     - +0.257 ns
     - +0.224 ns
   * - worst hold, every mode and corner
     - +0.036 ns
     - +0.077 ns
   * - power, workload at typical
     - 96.45 mW
     - 94.05 mW
   * - wire length
     - 4.504 m
     - 4.349 m
   * - cell area
     - 1.258 mm2
     - 1.245 mm2
   * - slack, electrical, corners, drc (main decks), lvs, antenna, ir, power, gatesim, mutants, bench, coverage
     - pass
     - pass

Sign-off's hold margin at slow, the thinnest of release 1.0.1, doubled.
``--record`` wrote its 14 figures to the worktree's ``runs/signoff.csv``. That
file stays at ``pass6``'s figures on main, since no release was made from
``pass7``.

Final layout of ``pass8``
-------------------------

``pass8``'s ECO (about 4 hours with the other runs on the machine) read
setup +0.088 ns and hold +0.055 ns at slow in func, hold +0.062 ns at fast in
func and +0.054 ns in capture, router 0 violations. Its hold came back in
the ECO, although detailed route had read -0.816 ns. The clock slew check on
its final database, run by hand:

.. code-block:: text

   clock_slew: capture slow: 16367 clock pins, parasitics extracted, worst 0.136 ns at clkbuf_3_0__f_clock_gate_buffer_45_net/A, 0 over 0.15 ns
   clock_slew: capture slow: 2 pins of clock pad nets, worst 0.180 ns at u_pad_test_clk/p2c, 0 over 0.195 ns
   clock_slew: capture typ: 16367 clock pins, parasitics extracted, worst 0.106 ns at clkbuf_3_0__f_clock_gate_buffer_45_net/A, 0 over 0.15 ns

In func and capture at slow, typical and fast the check reads 0 pins over
(worst 0.136, 0.106 and 0.092 ns); the shift mode had not been read when this
record was written. The worst clock pin is now a level-one buffer input of a
large gated tree, at 0.136 ns, 14 ps under the target; no clock gate output
is near it. The
insertion delay at slow on the final extracted wires reads 2.478, 2.493,
2.525 and 2.516 ns for groups 0 to 3 (``pass7``: 2.39 to 2.44 ns), since the
gated flops come later. ``make`` was stopped after ``pass8``'s final database, in
its fill step, because sign-off and the checks could not end within the
session, so ``pass8`` has no GDS, sign-off run or project checks.

Open when this record was written
---------------------------------

- No release was made. ``pass7`` fails the clock slew check by 0.1 ps.
  ``pass8`` meets it on its final database but has no sign-off run. The
  next pass should take the buffer after the tree (``tree8``), which meets
  the target on the global route estimate without moving the gated flops.
- ``pass7``'s ``make checks`` was still running at the close: hold_area
  (2.75%), floorplan_placed (chains 0.0% apart), floorplan_final and
  tm2_spacing pass, offset_registers fails on the stale list of its commit,
  and clock_slew fails as above.
- The placement estimate still reads 16 clock pins over 0.15 ns in every
  variant: the inputs of the largest gated trees' level-one buffers and the
  clock mux outputs. The first are long nets whose wire that estimate rates at
  one resistance for every layer. The second come from the mux's select arc:
  ``test_mode`` is a constant net in every mode, so no repair buffers it, and
  its 2.5 to 3.2 ns transition gives the mux output 0.147 ns through that arc.
  The clock slew check on the routed wires of ``tree5`` reads the muxes at
  0.122 to 0.140 ns.
- A config register bit (``u_core.cfg[25]``) drives the enables of the lane 1
  peak gates through a net with a 2.3 ns transition, which sets the worst
  setup at the tree stage in every variant.
- ``tree8``'s detailed route was stopped to give its cores to the passes.
