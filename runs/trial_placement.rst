Trial placement
===============

The first full-size placement of ``juazeiro_chip`` ran the flow through
synthesis, floorplan, power grid, global and detailed placement, region
groups and scan stitching (``make ci-flow``), with the functional
constraints at the slow corner, ideal clocks, 0.25 ns setup uncertainty and
5% derates.

Lane count
----------

Synthesis of the whole design at both lane counts gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells without ties
     - Tie cells
     - Scan flops
     - Cell area (um2)
   * - 4
     - 56,765
     - 14,968
     - 10,465
     - 1,178,126
   * - 2
     - 48,942
     - 14,340
     - 9,837
     - 1,074,074

Two lanes come nearer the planned 32,000 cells, so ``LANES`` is 2. Both
counts are about 1.5 to 1.8 times the plan. Every flop is a scan flop of
63.5 um2, and three units (the coincidence state, the position pipeline and
the 16-place sorted store) hold over 1,100 flops each.

Placed timing
-------------

At four lanes the first placement missed setup by 0.29 ns (TNS -7.2 ns). At
two lanes, with the flow's timing-driven global placement, the worst core
path meets with 0.472 ns to spare::

   Startpoint: u_core.u_coincidence.entry_tube[1]$_DFF_P_
   Endpoint: u_core.u_coincidence.decide_time[30]$_DFF_P_
                                        7.263   data arrival time
                                        0.472   slack (MET)

The path reads the tube state by the entry's tube number, subtracts the two
32-bit times and selects the earlier one. Hold is -0.600 ns before any clock
tree and before hold repair, which is expected at this stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3441 x 2100 um
   * - Core
     - 2720.6 x 1357.0 um
   * - Cells after placement
     - 69,294 (14,340 ties, 5,924 buffers)
   * - Cell area
     - 1,122,881 um2
   * - Macro area
     - 1,119,913 um2
   * - Utilisation
     - 60.7%
   * - Setup WNS / TNS, slow
     - +0.472 ns / 0
   * - Hold WNS, slow, no tree
     - -0.600 ns

Stagger groups
--------------

With one group for each set of units the four groups held 1,613, 2,061,
4,237 and 2,839 flops, so two chains a group came 163% apart. The groups are
now four west-to-east slices of the placed core with a quarter of the flops
each (``flow/scripts/scan_groups.tcl``). On this placement the slices hold
2,458 to 2,460 flops and the eight chains 1,229 or 1,230 flops, 0.1% apart.

What was not checked
--------------------

No clock tree, routing, extraction, power or IR analysis ran on this
database. The utilisation of 60.7% is over the 52% target because the die
height stays at 2100 um until RTL freeze.

Die sized for 52%
-----------------

The stitched placement held 1.049 mm2 of cells and 1.120 mm2 of macros in a
3.692 mm2 core, 58.7%. The die was raised to 2290 um, which gives a
4.206 mm2 core and 51.7% after stitching. Placed setup at the slow corner
then came out at -0.185 ns, inside the 5% of the period allowed for a
trial::

   Startpoint: u_core.g_lane[1].u_lane.stage_slot[20]$_DFF_PN0_
   Endpoint: u_core.g_lane[1].u_lane.double_difference[13]$_DFF_PN0_
                                       -0.185   slack (VIOLATED)

The path selects the difference-line bank by the slot's top bit, applies the
warm-up rule and subtracts, 20 cells deep. Registering the bank select one
stage earlier is the RTL fix if timing repair after the clock tree does not
close it.

Lane stage 2 registered earlier
-------------------------------

The lane now registers the sample, the bank pick and the warm-up decision at
the end of stage 1 (commit 455ee88), which cut the path into
``double_difference`` from 23 to 17 cells in a synthesis of the lane alone.
The next placement no longer shows a lane path among the worst. Its worst
path runs from the position pipeline's output register into the ordering
unit's arrival compare, which fans each incoming time out to 16 comparators::

   Startpoint: u_core.event_data[39]$_DFF_P_
   Endpoint: u_core.u_event_order.arrival_earlier[13]$_DFF_PN0_
                                       -0.393   slack (VIOLATED)

This is still within 5% of the period at placement, before the clock tree
and timing repair. The figures move by a few tenths of a nanosecond from one
placement to the next, so the paths are judged again after repair.
