Second full pass
================

The second pass rebuilt the chip from a clean checkout with ``make signoff``
after the fixes below. Its stages ran at 8 threads in a build folder of its
own; the trial of the new ECO ran at 4 threads on a copy of the scripts, on
the routed database of the first pass. Figures come from the stage logs and
the sign-off reports named in each section.

What the first pass's sign-off showed
-------------------------------------

ECO timing read in its own session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's last session of run ``eco-2300`` read +0.115 ns of setup at slow
after it had routed the design again and extracted it in the same session.
Sign-off read -0.204 ns on the same layout. A fresh OpenROAD session on the
final database gave the same figure whether it extracted the wires itself
(the ECO's rules, capacitance times 1.12) or read sign-off's SPEF:

.. code-block:: text

   worst slack max -0.34
   u_core.u_event_order.arrival_earlier[1]$_DFF_PN0_/D   10.24   10.58   -0.34 (VIOLATED)

The two SPEF files agree net for net (resistance equal, capacitance in the
ratio of the corners' factors), so the extraction rules are not the cause;
the reading inside the routing session is. Fix: each ECO session writes its
database and stops, and two fresh sessions (``eco_report_slow``,
``eco_report_fast``) read the timing.

Hold repair on wires that no longer matched
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO session repaired setup and hold without routing, and the
fast and slow sessions then extracted that database. A net split by a new
buffer keeps its old wire, so its extraction matched neither half:

.. code-block:: text

   [WARNING STA-1651] .../eco.spef line 1942046, hold23880 not connected to net u_core.u_event_port.g_data_hold[0].u_hold.in.
   [INFO RSZ-0033] No hold violations found.

After the final routing the slow corner held -0.162 ns (sign-off: -0.172 ns)
on those event port registers. Fix: the first session routes the whole
design again before the single-corner sessions, and the slow session, which
routes last, repairs setup as well as hold.

Core groups after routing
~~~~~~~~~~~~~~~~~~~~~~~~~

The setup miss of ``eco-2300`` ran from a group 1 register to a group 2
register. With sign-off's SPEF at slow, the mean clock latency of 40 sampled
registers a group was:

.. code-block:: text

   core group latencies 2.873 2.972 2.480 2.493 ns (groups 0 to 3)

The tree stage had balanced them to 3.122 to 3.149 ns on placement
estimates. Groups 2 and 3 hang close to the ``core_clk`` pad, and the
estimate overstates that wire. Fix: one procedure in
``flow/scripts/timing.tcl`` measures the groups and puts ``sg13g2_buf_2``
cells in front of the earlier groups' muxes; the tree stage, global route
(on its own parasitics) and the ECO's first session (on the extracted wires)
call it. At global route of this pass the groups read 2.849, 2.907, 2.884
and 2.867 ns, so global-route parasitics do not show the split either; only
the extracted reading in the ECO does.

Delay lines and repair
~~~~~~~~~~~~~~~~~~~~~~

Holding every clock wrapper cell (``*.u_cell``) against repair, as the first
pass's fix intended, stopped the tree stage at its first repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '...u_clock_stop.u_cell/GATE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net ...u_clock_stop.enable

Fix: only the delay-line cells (``sg13g2_dlygate*`` named ``*.u_cell``) are
held, and only after the tree is built.

Forwarded event clock in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints treated ``evt_clk`` as data for the tester to strobe.
Its falling edge, which leaves half a test clock period, crossed all three
delay lines and the output pad into 10 pF and missed by 0.589 ns at slow in
``eco-2300``; that figure already had three delay cells removed by repair.
With the delay lines held, the tree stage's repair read -2.965 ns there and
stacked buffers without gain. In test mode the port forwards the clock of
the event port's stagger group, as it forwards the divided clock in the
functional mode, so the shift constraints now generate a clock on the port,
as the functional ones do.

Trial of the new ECO (run ``eco-trial``)
----------------------------------------

The new ECO ran on the routed database of ``route-2300`` (a tree from before
these fixes), at 4 threads, from a copy of the scripts:

.. code-block:: text

   ECO: ADC port registers at 1.484 ns (rising) and 3.176 ns (falling), 3 delay cells
   ECO: core group latencies 2.310 2.403 1.923 1.894 ns, delay buffers 1 0 5 5
   Cells: 70495, area 1253473 um2, 3182 clock tree cells, 2245 hold cells (2.92% of cell area), utilisation 56.0%
   ECO detailed route: 0 violations

The slow session then read, on the routed and extracted result of the first
session (``eco-2300`` read -0.356 ns and +0.071 ns here, the hold on the
mismatched wires):

.. code-block:: text

   scene            setup_ns     tns_ns    hold_ns hold_tns_ns
   func_slow          -0.062     -0.062     -0.082     -0.125
   shift_slow         12.942      0.000      0.235      0.000
   capture_slow        7.493      0.000     -0.114     -0.252

The full routing of the last session moved the worst setup path by about
0.24 ns, so a round that routes only what it changed was tried next, on the
trial's final database (slow corner, setup and hold):

1. ``global_route -start_incremental`` before the repair, the wires of the
   nets on changed cells destroyed, ``global_route -end_incremental``, then
   ``detailed_route``. Buffer removal in ``repair_timing`` crashed with
   incremental routing open (signal 11 in
   ``Resizer::estimateSlewsAfterBufferRemoval``); with
   ``-skip_buffer_removal`` the repair ran, and the router stopped on nets the
   round had not touched:

   .. code-block:: text

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(413.335, 851.42) end=(413.76, 852.18), layer Metal2 on net _050685_

   The stored wire is orthogonal: it starts with an extended point at the
   SRAM pin (413.335, 851.42), goes up to 852.18 and then across to 413.76.
   The router reads the extended point back as a slanted segment. 2,430 nets
   of the trial have such a point, at the SRAM and pad pins.

2. The same with those 2,430 nets' wires destroyed too (2,455 nets in all):
   the router read the rest and began its first iteration with 533,319
   violations, which did not fall over that iteration. The run was stopped.

The ECO therefore keeps routing the whole design in its routed sessions, and
the figures of the second pass come from that. Routing only the changed nets
stays open.

Shift power with the forwarded clock
------------------------------------

With ``evt_clk`` generated on its port in the shift constraints, the shift
power and IR script read the final layout of ``eco-pass2`` as:

.. code-block:: text

   FAIL shift_ir: shift power 15700.0 mW (15100.0 mW without the pads), worst drop VDD 913.0 mV (76.08%), VSS 775.0 mV (64.58%) (limit 2.0%)

The same layout and script with that one clock left out of the constraints:

.. code-block:: text

   PASS shift_ir: shift power 81.8 mW (61.9 mW without the pads), worst drop VDD 3.6 mV (0.30%), VSS 4.0 mV (0.33%) (limit 2.0%)

A clock generated on an output port clocks no register, so the script now
deletes such clocks before it computes the power, and says so in its log
(``SHIFT_IR deleted the clock evt_clk, generated on a port``); run on the
``eco-pass2`` layout it gives the second reading. The sign-off run of the
pass was made before this change, and its ``make checks`` still runs the
script without it.

One more ECO round on the second pass (run ``eco-extra``)
--------------------------------------------------------

A further slow-corner round on the ECO output of ``eco-pass2``, with slew and
load repair added (34 buffers for 15 slew, 20 fanout and 8 capacitance
misses), then setup and hold, then the whole design routed again, at 4
threads in a scratch folder, read afresh:

.. code-block:: text

   scene            setup_ns     tns_ns    hold_ns hold_tns_ns
   func_slow          -0.865     -4.164     -0.157     -0.343     (before the round: -0.016, -0.034, -0.060, -0.060)

Each routing of the whole design moves the worst paths by 0.2 to 0.8 ns, so a
round that repairs on one routing and then routes everything again can end
worse than it began. The flow keeps slew and load repair in the first ECO
session only. A last round that routes only its own changes is what this
needs, and the attempt above did not yet give one.

Sign-off run of the second pass (run ``pass2``)
-----------------------------------------------

``make signoff`` from a clean checkout of commit f059f5a (a git worktree with
its own build folder), at 8 threads; the stages from the clock tree to the
GDS took 2 hours 25 minutes. Stage figures are in ``runs/runs.csv``
(``cts-pass2`` to ``eco-pass2``). The sign-off run reported:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 361 s
   FAIL  electrical   10 of 28 items passed, 366 s
   FAIL  slack        56 of 60 items passed, 372 s
           fail output_hold/func/fast_1p32V_m40C: -0.17814 ns (at least 0), u_core.u_event_port.g_data_hold[0].u_hold.in$_DFF_PN0_/Q to evt_data[0]; 1 of 10 endpoints miss, by 0.1781 ns in all
   FAIL  clocks       14 of 22 items passed, 702 s
   PASS  power        5 of 5 items passed, 786 s
   FAIL  routing      5 of 8 items passed, 907 s
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  lvs          27 of 27 items passed, 2332 s

The other three slack items and two routing items ask for the pending rows of
the first pass's misses to be removed, since those items now pass (function
setup at slow, function hold at every corner, the shift evt_clk output, the
router's minimum-area and Metal2 spacing markers). The remaining misses are in
``signoff/pending`` with their figures. The DRC decks ran flat on one core
each; two of them (the main rule deck and the latch-up rules) had run for 2
hours 15 minutes when this record was written, and the groups drc, levels,
goals, faults and record had not reported.

The project checks ran on the same layout from the worktree into a folder of
their own while the sign-off run went on:

.. code-block:: text

   hold_area         4.71%                                                            PASS
   floorplan_placed  utilisation 51.3%, chains 0.5% apart                             PASS
   floorplan_final   utilisation 56.6% (not judged), chains 0.5% apart                PASS
   tm2_spacing       0 places too close                                               PASS
   clock_slew        worst 1.984 ns (capture slow) against 0.15 ns                    FAIL
   stagger           slow 3.84/2.97/3.40, typ 2.42/1.87/2.16, fast 1.63/1.29/1.48 ns  PASS
   shift_ir          VDD 76.08%, VSS 64.58%                                           FAIL
   reset_x           0 unknown of 3000 samples                                        PASS
   scan_shift        8 of 8 chains                                                    PASS
   mbist             DONE=1 FAIL=0 RESULT=0x0000                                      PASS

The shift IR reading is the artefact described above; with the script as now
committed the same layout reads VDD 0.30% and VSS 0.33%.
