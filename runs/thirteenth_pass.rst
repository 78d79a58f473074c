Thirteenth pass: release 1.2's layout
=====================================

Run ``pass13`` is release 1.2's layout: ``make final`` at 12 threads from an
empty build folder on commit 9a03aa2, then sign-off and the project's checks
from the main branch's configuration (commit 822d4f5 and later). It replaces
run ``pass12`` (``runs/twelfth_pass.rst``), whose RTL wrote one word of every
SRAM when test mode ended with ``rst_n`` low, and whose database was lost
with the machine.

Leaving test mode with rst_n low
--------------------------------

Release 1.2's first RTL took the BIST controller's march, its memory, write
and read enables and ``BIST_EN`` off the asynchronous reset, so that a reset
cutting a BIST run keeps the enables low for a cycle before ``BIST_EN``
falls. These flops are scan flops. After a shift, ``rst_n`` low did not
clear them, and when ``test_mode`` fell the SRAM wrappers stopped masking
the BIST pins: every SRAM saw ``BIST_EN``, ``BIST_MEN`` and ``BIST_WEN`` at 1
with the address and data that the shift left, and the first core clock
edge, with ``rst_n`` still low, wrote that word in every macro.

Commit 9a03aa2 puts the BIST port's memory, write and read enables back on
the asynchronous reset, so ``rst_n`` stops a BIST access at once, also with
the clock stopped. The march and ``BIST_EN`` keep their synchronous reset,
and the reset synchroniser holds the core reset over at least one core clock
edge, so ``BIST_EN`` still falls a cycle after the enables when ``rst_n``
cuts a run. The functional memory enables of the delay lines, the position
tables and the event buffer all come from registers that ``rst_n`` clears at
once, and needed no change.

.. list-table::
   :header-rows: 1

   * - Test
     - Commit 09dace1 (before)
     - Commit 9a03aa2 (after)
   * - Chip bench ``test_mode_exit``, 2 lanes (sign-off bench)
     - fails: the position table wrapper's ``BIST_EN`` assertion at the
       first core clock edge; with the error limit raised, all four table
       and all eight delay-line wrappers fail there, and word 0x141 of each
       table reads ``ffffffff`` for ``cc68eb60``
     - passes, bench 18 of 18
   * - ``test_mode_exit``, 4 lanes (``scripts/bench_lanes.sh``)
     - fails on the same assertion
     - passes
   * - Netlist shift simulation on the stitched placement, every scan flop
       filled with 1, test mode left with ``rst_n`` low
     - fails: 38 BIST enable pins of the 13 SRAMs set when ``test_mode``
       falls and again at the first core clock edge (190 changes)
     - passes: no SRAM enable set until ``rst_n`` rises

The chip bench reaches the fault through the pins only: it starts a memory
BIST run in capture, stops ``test_clk`` at the march's write of 1 to word
0x141, where ``BIST_EN`` and the enables are set as a shift can leave them,
and leaves test mode as the tester does. It then does the same with a table
write stopped in the position pipeline. The netlist shift simulation
(``make checks``, ``scan_shift``) covers the states that only a shift can
leave.

Stagger check
-------------

The stagger check sets its own shift constraints. On run ``pass12`` it failed
with steps of 29.31, 3.14 and 3.52 ns at slow, because it held ``test_mode``
and ``scan_en`` by case analysis but not the outputs of the shift select
latches, so the mux selects were timed through the latches. It also counted
the four latches, which open on the test clock's fall, as group 0 registers
28 to 33 ns from the group mean. The script now holds the latch outputs as
the shift constraints do, and leaves the latches out of the groups.

Stages
------

The layout ran at 12 threads beside the CI run ``ci-601356f``, the netlist
shift simulations and the stagger trials, which took cores from it, so its
times are longer than those of ``pass12``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis to scan stitching
     - 8
     - 8 chains of 1,236 to 1,241 flops, 0.4% apart
   * - clock trees and their single-corner reports
     - 31
     - slow alone: setup -0.421 ns (one clock gate enable behind a weak
       NOR on a long wire), hold +0.108 ns; fast alone: hold +0.050 ns;
       66,917 cells, 1,665 hold cells
   * - global route and its reports
     - 45
     - overflow 0; repair from -4.226 ns (the BIST data bus at the delay
       lines' ``A_BIST_DIN``, on global-route wires) to +0.012 ns in the
       two-corner session; slow alone: setup -0.158 ns (one ring register),
       hold +0.156 ns; fast alone: hold +0.018 ns (capture); 70,186 cells,
       1,783 hold cells
   * - detailed route and its reports
     - 33
     - 0 violations; slow alone: setup -0.706 ns, hold +0.102 ns; fast
       alone: hold +0.002 ns
   * - timing ECO and its fresh reports
     - 78
     - 478 cells changed and the design routed again; final rounds of 196
       and 49 cells (286 and 70 nets routed again); 0 router violations;
       slow alone: setup -0.033 ns (one path, ``event_data[35]`` to the
       ordering unit's ``arrival_earlier[11]``, through a NOR driving
       0.234 pF), hold +0.033 ns; fast alone: hold +0.053 ns; setup into
       ``evt_divided`` +2.077 ns at slow alone
   * - final database, stream, fill and picture
     - 51 (fill 50)
     - 70,600 cells, 1,829 hold cells (2.40% of cell area), utilisation
       55.9%

Sign-off
--------

``signoff run signoff/juazeiro.toml -j 10 --record`` on the final database
(commit 822d4f5's configuration) took about 55 minutes beside the checks:

.. code-block:: text

   SIGNOFF OPEN juazeiro (not signed off): 28 passed; open: routing
   slack 57/57, clocks 18/18, drc 3/3, lvs 27/27, gatesim 24/24, bench 18/18
   setup_slack_ns=0.13414 hold_slack_ns=0.062954 power_mw=95.278
   synth_cells=63955 cell_area_um2=1.2505e+06 port_skew_ns=1.493

.. list-table:: Worst slack by mode and corner, ns
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - +0.134
     - +2.041
     - +2.415
     - +0.063
     - +0.137
     - +0.068
   * - shift
     - +12.815
     - +15.757
     - +17.123
     - +0.263
     - +0.143
     - +0.076
   * - capture
     - +5.477
     - +8.837
     - +10.557
     - +0.263
     - +0.143
     - +0.068

The worst setup path is the one that the flow's own extraction read at
-0.033 ns, ``event_data[35]`` into ``arrival_earlier[11]`` of the ordering
unit. Sign-off's extraction reads it +0.167 ns better, as it read run
``pass12``'s worst path +0.14 ns better, so no further ECO was made.
``ring_dout`` leaves the chip 9.357 ns after ``ring_clk`` at slow, 5.759 ns
at typical and 3.901 ns at fast, against the interface's 40 ns. The open
item is the routing check's ``tool:`` row: the same 41 bond pad nets as on
every layout since run ``pass2``. The floorplan and scan check counts 0
signal wires above Metal5 on the final database.

Project checks
--------------

``make checks`` on the final database, beside sign-off, passed 12 of 12:
``hold_area`` 2.48%, ``floorplan_placed`` 51.5% (chains 0.4% apart),
``floorplan_final``, ``offset_registers``, ``tm2_spacing`` (0),
``clock_slew`` (0.137 ns, pads 0.182 ns), ``stagger`` (typical steps
1.96/1.80/2.16 ns), ``select_latch`` (worst margin -0.074 ns against 0.3 ns),
``shift_ir`` (VDD 0.31%, VSS 0.33%), ``reset_x`` (0 unknown of 3,000),
``scan_shift`` (8 of 8 chains, 189 SRAM pins held, no SRAM enable set under
``rst_n`` after test mode) and ``mbist`` (done, result 0).
``make signoff-verdict`` accepted both, and ``make handoff`` wrote the
hand-off without overrides (40 files, 490 MB).
