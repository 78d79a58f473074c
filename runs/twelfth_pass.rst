Twelfth pass: release 1.2's layout
==================================

Run ``pass12`` is ``make signoff SIGNOFF_FLAGS=--record`` at 12 threads on
release 1.2's RTL, in the build folder of runs ``pass11`` and ``pass11b``.
Two timing faults of the event port's constraints showed up in those runs and
in two stopped attempts of this one (``pass12a``, ``pass12b``), and each was
mended before the next start. The figures below name the attempt that made
them.

Event port hold
---------------

The event output registers (``g_data_hold[*].u_hold.in``, ``u_valid_hold.in``)
are clocked by ``evt_divided``, whose tree starts at the divider flop. Their
clock arrives about 1.25 ns after the core flops that feed them at the fast
corner. The default hold check from the core flops into them was made against
the same edge, so the fast corner's hold repair put delay cells on every path
into them: about 1.3 ns at fast, up to 6.5 ns at slow. The sequencer's paths
(``byte_index``, ``send_slot``, ``sending``) share their last gates with the
store's paths, and their setup budget is one core period.

.. list-table::
   :header-rows: 1

   * - Run
     - Constraint on the paths into the output registers
     - Worst setup into them, slow corner alone
   * - ``pass11b``, tree stage
     - default hold check
     - -0.906 ns (byte_index to g_data_hold[3], 10 delay cells)
   * - ``pass12b``, global route
     - hold multicycle from the sequencer only
     - -2.077 ns (byte_index to g_data_hold[6], 8 delay cells placed for
       the store paths)
   * - ``pass12``, global route
     - hold multicycle from the sequencer and the store
     - +0.012 ns over the whole design, no delay cell on these paths

The sequencer steps only in core cycles where ``evt_clk`` falls, and the slot
being sent is never written while it is sent. So no bit that the output
registers take with ``evt_valid`` high changes at an ``evt_clk`` rise, and
the functional constraints check the hold of these paths against the next
core edge (``set_multicycle_path -hold 1 -start``). The interface now states
that ``evt_data`` has no meaning while ``evt_valid`` is low. Three assertions
carry the exception, and each was seen to fail on a broken copy of the RTL
(bench ``workload``):

.. list-table::
   :header-rows: 1

   * - Assertion
     - Broken copy
     - Result
   * - core: ``evt_phase`` equals the ``evt_clk`` divider
     - ``evt_phase`` reset to 1
     - fails at ``juazeiro_core.sv`` line 360
   * - port: the slot being sent stays filled
     - ``store_valid`` cleared at every byte
     - fails at ``event_port.sv`` line 173
   * - port: a slot is never refilled while it is sent
     - (existing, unchanged)
     - \-

Bench 18 of 18, lines 99.6%, branches 98.4%, mutants 90.0% and 75.0% on
commit 44531a5 (run ``rtl-44531a5``).

Two-corner sessions and the divided clock
-----------------------------------------

In a session with both corners loaded, OpenSTA times ``evt_divided`` at the
slow corner with the fast corner's delays up to the divider. On ``pass12a``'s
tree-stage database such a session read -2.471 ns into ``g_data_hold[5]``,
with the capture clock 2.5 ns early, where the slow corner alone read
+0.775 ns there. At global route it read -4.235 ns and setup repair worked on
these paths, after which store to ``g_data_hold`` missed hold at each corner
alone (-0.121 ns slow, -0.184 ns fast). The two-corner sessions of the tree,
global route and ECO stages now leave setup into ``evt_divided`` out, as they
already left out setup into the forwarded ``evt_clk``. The single-corner
reports time it, and the ECO's single-corner event sessions print it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes at 12 threads
     - Result
   * - synthesis to scan stitching
     - 4
     - 8 chains of 1,238 flops
   * - clock trees and their single-corner reports
     - 16
     - slow alone: setup +0.003 ns, hold +0.081 ns; fast alone: hold
       +0.050 ns; 66,836 cells, 1,750 hold cells
   * - global route and its reports
     - 12
     - overflow 0; slow alone: setup +0.012 ns, hold +0.093 ns; fast alone:
       hold +0.034 ns (capture)
   * - detailed route and its reports
     - 21
     - 0 violations; slow alone: setup -1.140 ns, hold -0.090 ns; fast alone:
       hold -0.039 ns
   * - timing ECO and its fresh reports
     - 46
     - 453 cells changed and the design routed again; final rounds of 220
       and 26 cells (350 and 35 nets routed again); 0 router and antenna
       violations; slow alone: setup +0.135 ns, hold +0.073 ns; fast alone:
       hold +0.061 ns (func), +0.050 ns (shift, capture); setup into
       ``evt_divided`` +1.413 ns at slow alone
   * - final database, stream, fill and picture
     - 17 (fill 16)
     - 70,502 cells, 1,860 hold cells (2.45% of cell area), utilisation
       55.9%

Sign-off
--------

The first sign-off of the final database failed two items on the
configuration of the time: ``structure``, because the four shift select
latches were not yet listed as allowed latches, and ``clocks``, because the
list of shift port registers still named run ``pass11``'s chain ends. Commit
09dace1 lists the latches with their reason and writes the port registers
again from this run's chains (``scripts/offset_registers.py``). The second
sign-off, ``signoff run signoff/juazeiro.toml -j 10 --record``, gave:

.. code-block:: text

   SIGNOFF OPEN juazeiro: 28 passed; open: routing
   structure 7/7, clocks 18/18, slack 57/57, drc 3/3, lvs 27/27, gatesim 24/24
   setup_slack_ns 0.272524   hold_slack_ns 0.072464   power_mw 95.0209
   synth_cells 63865   cell_area_um2 1.24754e+06   exceptions 36   multicycles 1

The open item is the same ``tool:`` row as on release 1.1.1 (the top routing
layer, 41 bond pad nets). ``ring_dout`` left the chip 9.364 ns after
``ring_clk`` at the slow corner, 5.744 ns at typical and 3.874 ns at fast,
against the interface's 40 ns (slack +30.386 ns at slow).

Project checks
--------------

``make checks`` on the final database passed ``hold_area`` (2.54%),
``floorplan_placed`` (51.5%, chains 0.6% over their share),
``floorplan_final``, ``offset_registers``, ``tm2_spacing`` (0 spacing
faults) and ``clock_slew`` (worst clock pin 0.130 ns, pads 0.182 ns).
``stagger`` failed with "slow 29.31/3.14/3.52": its own script held
``test_mode`` and ``scan_en`` by case analysis but not the new select
latches' outputs, so static timing took the mux select from the latch and
read the wrong arrival. The script now holds them as the shift constraints
do. ``select_latch``, ``shift_ir``, ``reset_x``, ``scan_shift`` and ``mbist``
had not finished when the session ended, and the hand-off was not written.

What followed
-------------

The database was lost with the machine before the checks were run again.
Release 1.2's RTL was then found to write one word of every SRAM when test
mode ends with ``rst_n`` low (the BIST controller's enables had no
asynchronous reset), and the mended RTL was laid out in run ``pass13``
(``runs/thirteenth_pass.rst``). No figure of this run describes the release.
