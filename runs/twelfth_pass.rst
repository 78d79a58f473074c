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
