Fourth full pass
================

Run ``pass3`` ended with sign-off failing on the output hold of
``evt_valid``, port skew at the test clock in shift, slew and SRAM output load
at slow, TopVia2 at two supply pad straps, and the project's clock pin slew
check. This pass took each class to its cause. The trials ran on copies of
``pass3``'s databases; the pass itself (run ``pass4``) is one ``make signoff
SIGNOFF_FLAGS=--record`` in a git worktree with an empty build folder, at 6
threads. Figures come from the stage logs and reports named in each section.

Event output hold
-----------------

The event port's RTL puts three ``sg13g2_dlygate4sd3_1`` cells behind each
event output register (``g_data_hold[*].u_hold`` and ``u_valid_hold``) to
hold the outputs past the forwarded clock. ``pass3``'s floorplan database
holds all 27; its placed database holds none. Timing-driven placement and
its repair removed them (``place.log``: 6,449 buffers removed), since only
the clock tree stage and later held the delay lines' cells. With the lines
gone, ``evt_valid`` missed its hold at the pad by 0.892, 1.150 and 1.262 ns
at slow, typical and fast, and hold repair could not reach the pad branch
alone (RSZ-0064).

The placement stage now holds every delay line cell before global placement.
On top of the three RTL stages the fast-corner session of the clock tree
stage grows one equal chain ahead of every event pad, one cell a port at a
time, until hold at fast reaches 0.3 ns, four cells at most. The receiver
takes all nine outputs on the forwarded ``evt_clk``, so equal chains keep the
bits' delays together rather than leaving each bit what repair gives it. Run
``pass4``'s tree stage:

.. code-block:: text

   start: hold -0.535 ns
   1 cells a port: hold -0.249 ns
   2 cells a port: hold -0.012 ns
   3 cells a port: hold 0.225 ns
   4 cells a port: hold 0.461 ns

At slow the event outputs then kept 3.19 ns of hold and 3.31 ns of setup
(``cts_slow.log``).

Two further faults showed up on the way. At global route the two-corner
session read ``evt_data[5]`` at -0.667 ns of setup against the forwarded
clock, where each corner alone read -0.119 ns as the worst path of the
design: the forwarded clock's latency mixes the corners for setup as it does
for hold. Setup repair in that session took the chains out again to mend the
false reading. Setup to ``evt_clk`` is now left to the single-corner sessions
(``event_clock_exceptions``), as hold already was, and the chain cells are
held.

Shift port skew
---------------

Sign-off holds every port register to the mean arrival of all the registers
of its clock. In shift mode that mean lies between stagger groups 1 and 2, so
no group's chain ends can be within the 1.5 ns bar: ``pass3`` read 5.153 ns at
slow. The four groups are clocked about 2 ns apart at typical on purpose, and
the tester times the scan pins around the falling edge of ``test_clk`` to
allow for it, so the 19 shift port registers (each group's chain ends, and
the ADC, ring, busy and event port registers) are listed under
``[[timing.offset]]`` with that reason. On ``pass3``'s layout the clocks group
then passed all 18 of its items. A listed register is no longer held to the
mean in any mode, which drops one of 50 ADC, one of 51 ring and one of 9
event port registers from the functional check, where they lay within 0.4 ns
of their means.

Sign-off has no per-group mean, so the stagger check now holds every
register of each group to its own group's mean at the same 1.5 ns. On
``pass3``'s layout the widest was 1.23 ns (group 0 at slow); with a 0.5 ns bar
the check failed as it should.

Clock net buffering
-------------------

The tree stage builds the trees to 0.12 ns, under the 0.15 ns limit, since on
``pass3`` the routed clock nets read 0.65 to 2.2 times their placement
estimate at slow. Repeaters stand 250 um apart (a ``buf_16`` driving 400 um of
clock wire gives about 0.13 ns at slow on its own), over up to twelve rounds,
and an input pad's first buffer is a ``buf_4``. ``pass3``'s core clock path
had eight buffers behind its pad, six of them stacked at the pad by six rounds
of the same rule; that was fixed after ``pass3`` (a driver whose loads are the
procedure's own buffers is left alone).

The first tree trials with these settings read -0.522 ns (run ``pass4a``)
and -0.721 ns after the tree stage's repair, against -0.013 ns on ``pass3``.
Their worst paths ran through chains of eleven repeaters at 0.1 ns each, all
within 30 um of each other:

.. code-block:: text

   clock_net_buffer_28222219 1893600 1047060 -> ...time_held[2] (2168597 916905)
     -> ...time_held[14] (2190197 874815) -> ...amplitude_held[6] (129...)

The far loads of a gated clock lay on both sides of its driver, 900 um
apart. The repeater went to their centre, from where both stayed far, and
every round put another there. A repeater now heads for the farthest load
and takes only the far loads around it; the other side gets its own in a
later round. The first fix, which kept a previous round's repeater from
counting as far, did not cure it. With the second, the tree stage ended at
+0.011 ns at slow with 213 clock net buffers (167 on ``pass3``) and core group
latencies of 3.25 to 3.31 ns at slow on the placement estimate (3.44 to 3.48
on ``pass3``).

Run ``pass4a`` was also spoiled as a record: its ``make`` was not a process
group leader, so stopping it left it running, and a second ``make`` in the
same build folder ran beside it for 20 minutes. It was stopped, and the pass
started again in an empty folder (``runE``); ``make`` now runs under
``setsid``.

ECO on the final wires
----------------------

``pass3``'s ECO repaired on one routing and then routed the whole design
again, so sign-off read wires that no repair had seen. The ECO now routes the
whole design once, in the same session runs a final round on those wires,
and routes only the nets that round touches. The session never reads back
stored wires, which is where the DRT-1010 at SRAM and pad pins came from on
the first pass. The routed database is extracted by a separate session, one
SPEF a corner (extracted in the session that routed, the first pass read
0.46 ns too much setup), and each corner's scenes read their own SPEF.

A trial on ``pass3``'s routed database (``ecotest2``, 5 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - first round, both corners
     - 74 buffers for slew and load, 39 hold cells, 353 cells changed
   * - whole design routed
     - 0 router violations
   * - final round on the routed wires
     - setup -0.490 ns at slow before it; 165 cells changed, 263 nets routed
       again; router 1,515, 164, 114, 0 violations over four iterations
   * - stage
     - 4,722 s
   * - read afresh
     - setup +0.064 ns at slow

Sign-off's slack and electrical groups on that database (the trial kept
``pass3``'s tree, so ``evt_valid`` still failed) found two faults in the
trial itself:

- 13 pins still over the slew limit, up to 3.36 ns, and SRAM BIST inputs at
  0.89 ns against 0.60 ns. The resizer had timed its new nets on wire load
  models (EST-0027), so its buffers came out of routing up to 580 um from
  their loads. The ECO now estimates the placement before it reads the SPEF:
  changed nets are estimated, the rest keep their extracted wires.
- Hold at -0.589 ns at slow from the event buffer's store to the event port's
  hold registers. The two-corner session leaves the event clocks out of hold,
  and the single-corner hold sessions of the old ECO were gone. A session of
  each corner alone now lists the event clock endpoints under the hold margin
  (``event_hold.tcl``), and the final round puts delay cells right ahead of
  each: on the trial, two and one cells ahead of three hold registers.

Repair with 20% slew and capacitance margins keeps room for the wires of the
rounds after it.

On run ``pass4`` the first ECO session stopped three minutes in, when the
ADC tree's delay cells went onto a clock net with the placement estimate and
the SPEF both loaded:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The clock edits now come before the estimate, which is made once they are
done; the trial had run without them. The ECO was started again on the same
routed database.

Core clock insertion delay
--------------------------

The core clock's insertion delay at slow was 3.15 ns to a group 1 register on
``pass3`` (sign-off's hold report of ``evt_valid``) and 3.27 ns to a group 2
register on ``pass4``'s routed and extracted database (``route`` stage, its
own SPEF at slow):

.. list-table::
   :header-rows: 1

   * - Part
     - ``pass3`` (ns)
     - ``pass4`` (ns)
   * - input pad
     - 0.170
     - 0.185
   * - buffers from the pad to the clock muxes
     - 0.907 (eight, six of them stacked at the pad)
     - 0.655 (a first buffer and four repeaters)
   * - tree root of the four muxes (``clkbuf_0`` and four wire buffers)
     - 0.570
     - 0.567
   * - group balance buffers and the group's mux
     - 0.304
     - 0.400
   * - buffers after the mux
     - 0.139
     - 0.229
   * - group tree to the register, leaf included
     - 1.062 (eight levels)
     - 1.238 (ten levels)
   * - total
     - 3.153
     - 3.274

The stacked pad buffers are gone. The tree built to 0.12 ns is two levels
deeper, which takes back what they saved. The tree root of the four muxes is
not needed as it stands: its four wire buffers run from (1882, 1047) east to
(2270, 1157) and back to the group balance buffers at (1938, 1054), about
800 um of detour to balance the mux inputs, which the group balance buffers
after it then balance again. The pad's first buffer also stands 287 um inside
the die edge, since the SRAM row along the north edge keeps cells away from
the pad. Both are left for the next pass: the tree builder would then leave
the four mux inputs to the clock net buffering.

Run ``pass4``
-------------

Run ``pass4`` ran ``make signoff SIGNOFF_FLAGS=--record`` in a git worktree
with an empty build folder at 6 threads. Its stages up to detailed routing
ran from commit 74d1c22, which their inputs have kept since. The ECO stopped
once (EST-0104, above) and ran again from commit 098aa3e on the same routed
database. The final stage then stopped on its own check:

.. code-block:: text

   FLOW FAIL: 74 supply pins on no net, first event_delay_cts_3_123714/VDD ...

``global_connect`` passes over held cells, so the 37 delay cells ahead of
the event pads and at an event hold register had no supply nets in the
database (their rails abut the rows' power, so the layout was whole). The
final stage now lifts the hold around ``global_connect``, and the run went on
from commit 9f6dfed, whose change touches only that stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - Hold at slow / fast (ns)
     - Notes
   * - clock trees
     - +0.009
     - +0.058 / +0.050
     - each corner alone, placement estimate; 213 clock net buffers, 14 minutes
   * - global route
     - -0.120
     - +0.065 / +0.053
     - overflow 0, 32 minutes
   * - detailed route
     - -0.960
     - -1.012 / -0.463
     - each corner alone from its SPEF; hold at the event port's hold
       registers; router 0 violations, 27 minutes
   * - ECO
     - +0.110
     - +0.014 / +0.041
     - read afresh each corner alone; 69 minutes
   * - sign-off
     - +0.294
     - +0.046 / +0.067
     - worst over every mode, each corner alone; typical +0.130

Sign-off found every timing item clean (setup, hold, recovery, removal,
pulse width and the port budgets, the nine event outputs included, at slow,
typical and fast) and DRC clean (0 markers on the main rules; the TopVia2
markers at the east supply pad straps are gone with the power grid's fix).
Against ``pass3``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``pass3``
     - ``pass4``
   * - output hold of ``evt_valid`` at fast
     - -1.262 ns
     - passes
   * - worst setup / hold
     - +0.196 / -1.262 ns
     - +0.294 / +0.046 ns
   * - slew at slow
     - 3.183 ns, 15 pins
     - 2.968 ns, 6 pins
   * - SRAM output load at slow
     - 85.35 fF, 5 pins
     - 71.29 fF, 3 pins
   * - DRC markers (main rules)
     - 35 (TopVia2)
     - 0
   * - port skew at the test clock in shift
     - 5.153 ns
     - 4.980 ns on 13 unlisted chain ends; passes with the list of this run
   * - port skew at the test clock in capture
     - 0.977 ns
     - 1.504 ns (bar 1.5 ns)
   * - hold cells
     - 2.97%
     - 2.41%

The shift port skew still failed in the full run because the offset list
named ``pass3``'s chain ends: the placement moved with the kept delay lines,
and stitching by location ended the chains on 13 other registers. The list
is now written by ``scripts/offset_registers.py`` from the build's chains
report; with it, sign-off's clocks group on this layout passed in shift and
failed only on capture at slow (``signoff run --only clocks``). The project
check ``offset_registers`` now compares the list with the build's chains
report: it passes on ``pass4``'s chains and fails on ``pass3``'s. It joined
the checks after ``pass4``'s ``make checks`` had started, and was run on its
own there (``make check-offset-registers``).

Still open: slew on six pins at slow, which the final round's repair did not
reach, the event buffer SRAM's output load (its capture flops stand up to
325 um from the pin edge), and capture port skew, where the ring registers
arrive 1.5 ns before the two-levels-deeper group trees.
