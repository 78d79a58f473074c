Clock tree to GDS, first full pass
==================================

This pass took the frozen RTL (commit 455ee88) on the 3441 x 2300 um die
from synthesis through the clock tree, global route, detailed route, the
timing ECO and the finishing stage. It ran with the flow at 8 threads on the
commits named in each section. The figures come from the stage logs under
``build/juazeiro/<stage>/``.

Event clocks with one corner
----------------------------

The first tree (``runs/clock_tree_groute.rst``) showed hold misses of 3.7 ns
(slow) and 6.9 ns (fast) at the event outputs and a setup miss of 1.95 ns at
the ``evt_clk`` port. The same database read with one corner loaded gave:

.. code-block:: text

   fast alone: evt_valid (output) hold  -1.181 ns
   slow alone: worst setup -0.721 ns at u_regs.sample_count[23], no evt_clk path in the worst 15

With both corners in one session the divided clock takes the slow latency up
to its divider at the fast corner too, so the repair padded paths that one
corner does not fail. The ``sample_count[23]`` path carried three
``dlygate4sd3`` hold cells (2.1 ns) that this padding had put on shared nets.

Fix (commit 1e44ed8): the two-corner repair leaves the paths to and from the
divided and forwarded clocks out of its hold repair, and a session with only
the fast corner loaded repairs them (``flow/scripts/corner_timing.tcl``). A
session with only the slow corner loaded reports after it. The evt_clk port
setup check, which timed the forwarded clock as data against ``core_clk``,
was dropped from the functional constraints (commit 88f2987):
``signoff run --early`` passes ``constrained`` (26 of 26) without it, since the
generated clock on the port constrains it.

Falling-edge ADC clock
----------------------

The tree builder stops at an inverter. The 281 flops that take the ADC data
on the falling edge sat on one unbuffered net behind the fall mux, and a
second ``clock_tree_synthesis`` in the same session stopped with:

.. code-block:: text

   [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

Fix: a generated clock at the inverter's output exists during the build only,
so the builder starts a tree there:

.. code-block:: text

   [INFO CTS-0007] Net "u_core.u_clock_reset.adc_clk_n" found for clock "adc_clk_inverted".
   [INFO CTS-0010]  Clock net "u_core.clk_adc_fall" has 281 sinks.

Clock tree stage
----------------

Group latencies at the slow corner came out at 3.032, 3.030, 3.130 and
3.149 ns and were balanced to 3.122 to 3.149 ns with two ``sg13g2_buf_2``
(0.092 ns each). Timing repair then ran in the two-corner session and the
fast-only session:

.. list-table::
   :header-rows: 1

   * - Scene
     - After the tree, setup / hold (ns)
     - After repair, setup / hold (ns)
   * - func slow
     - -1.022 / -2.484
     - +0.023 / +0.064
   * - func fast
     - +1.673 / -1.101
     - +1.721 / +0.051
   * - shift slow
     - -4.215 / -1.077
     - +0.198 / +0.223
   * - shift fast
     - +5.582 / -0.822
     - +8.084 / +0.050
   * - capture slow
     - +5.446 / -2.952
     - +7.205 / +0.056
   * - capture fast
     - +9.643 / -1.961
     - +11.079 / +0.050

The after-repair column is from the single-corner sessions (placement
parasitics). The stage held 66,794 cells, 3,183 of them in the trees and
2,008 hold cells (1,830 from the two-corner repair and 178 at the fast corner
alone, 2.67% of cell area by the stage's own count).

Global route
------------

On the 2300 um die, with 2,926 diodes at the SRAM pins and the same layer
adjustments as the first attempt (0.65 on Metal2, 0.5 on Metal3, 0.15
above), the router met every capacity in seven extra iterations and took
69 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          414520        139032           33.54%             0 /  0 /  0
   Metal3          738502        263240           35.65%             0 /  0 /  0
   Metal4         1004460         79629            7.93%             0 /  0 /  0
   Metal5         1229231        122645            9.98%             0 /  0 /  0
   Total          3386713        604546           17.85%             0 /  0 /  0

The first attempt on the 2100 um die (63% utilisation) had left an overflow
of 87 at 20.4% usage. Setup at the slow corner read -3.622 ns (TNS
-52.97 ns, 123 endpoints, worst at the event port's hold registers) on the
global-route parasitics, against +0.023 ns after the tree. Repair at global
route buffered 66 nets, resized 96 cells and removed 33 buffers, which
brought setup to +0.001 ns. Hold repair then took 284 endpoints from
-0.265 ns to +0.048 ns, but with incremental routing after each step it ran
for about 25 of the stage's 48 minutes. Antenna repair found 166
violations, then 82, 6, 5 and 0 in its rounds.

.. list-table::
   :header-rows: 1

   * - Scene
     - At global route, setup / hold (ns)
     - After repair and antennas, setup / hold (ns)
   * - func slow
     - -3.622 / +0.022
     - +0.001 / +0.053
   * - func fast
     - +2.321 / -0.126
     - +2.310 / +0.047
   * - shift slow
     - +0.953 / +0.142
     - +0.948 / +0.232
   * - shift fast
     - +8.692 / -0.129
     - +8.688 / +0.051
   * - capture slow
     - +8.037 / -0.102
     - +8.032 / +0.145
   * - capture fast
     - +11.692 / -0.193
     - +11.688 / +0.050

These figures are from the two-corner session, with the event clock paths
held out of hold. The stage held 70,182 cells (1.251 mm2), 3,182 in the
trees and 2,198 hold cells (2.87% of cell area), 56.0% of the core with the
macros.

Detailed route
--------------

The stage first stopped before routing on the pad ports:

.. code-block:: text

   [ERROR DRT-0302] Unsupported multiple pins on bterm adc_clk

``place_io_terminals`` gives each of the 61 signal ports a pin on its bond pad
(70 x 70 um) and a second one on the pad cell's edge (70 x 3 um). The route
stage now keeps the bond pad pin alone (commit 4736918). The second
attempt routed, then stopped in antenna repair, since the rows were already
filled:

.. code-block:: text

   [INFO GRT-0012] Found 12 antenna violations.
   [ERROR DPL-0036] Detailed placement failed.

The fill is now removed before each repair round and placed again after it.
The third attempt ran to the end in 19 minutes at 8 threads. Detailed
routing converged in six iterations (9,225, 2,876, 2,206, 35, 1, 1 and 0
violations), with 4.43 m of wire on Metal2 to Metal5 and 485,020 vias and
nothing above Metal5. Antenna repair took two rounds (24 diodes, then 1),
each routed again to 0 violations.

Timing on extracted parasitics, each corner alone:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup (ns)
     - Hold (ns)
   * - func slow
     - +0.700
     - -0.435
   * - func fast
     - +2.726
     - -0.266
   * - shift slow / fast
     - +1.845 / +9.171
     - -0.099 / -0.087
   * - capture slow / fast
     - +9.196 / +12.254
     - -0.099 / -0.087

Setup came out 0.7 ns better than at global route. Hold now fails at the
SRAM address and BIST address pins of the lane delay lines, by up to
0.44 ns at the slow corner, which the global-route estimate had shown met.
These go to the timing ECO.

Sign-off timing on the routed database
--------------------------------------

``signoff run --only timing`` on a copy of the routed database (before any
ECO) disagreed with the flow's own figures:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.72936 ns (at least 0), u_core.event_data[32]$_DFF_P_/Q to u_core.u_event_order.arrival_earlier[1]$_DFF_PN0_/D; 15 of 20814 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.53582 ns (at least 0), u_core.u_event_port.store[68]$_DFFE_PN0P_/Q to u_core.u_event_port.g_data_hold[4].u_hold.in$_DFF_PN0_/D
   fail output_hold/func/fast_1p32V_m40C: -0.2508 ns (at least 0), u_core.u_event_port.g_data_hold[2].u_hold.in$_DFF_PN0_/Q to evt_data[2]
   fail output_setup/shift/slow_1p08V_125C: -0.30429 ns (at least 0), test_clk to evt_clk
   fail port_skew/func/slow_1p08V_125C/adc_clk: 1.3432 ns (at most 0.6)
   fail port_skew/shift/slow_1p08V_125C/test_clk: 4.4957 ns (at most 1.5)
   fail slew/func/slow_1p08V_125C: 51 pins over; worst u_core.u_clock_reset.u_ring.u_cell/S 3.832 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_core.u_event_port.u_buffer.u_memory.u_macro/A_DOUT[30] 101.8 fF (at most 64)

Reading the paths gave these causes:

- Setup repair after the tree had put six buffers on the clock roots, one of
  them a ``sg13g2_buf_1`` in front of group 1's mux, to speed the evt_clk
  port path in shift. The launch group now reached its flops 0.8 ns after the
  capture group. The repair had no rule against touching a clock net.
- Sign-off reads the extracted capacitance times 1.12 at the slow corner. The
  flow had read it unscaled: the same database gave +0.70 ns there, and
  -0.90 ns once scaled with ``adjust_rc`` and read back from SPEF.
- Hold into the divided clock was repaired at the fast corner alone, but the
  divided clock's latency at the slow corner also leaves core-to-event-port
  paths short.
- The rising-edge ADC tree (99 flops) ends 1.6 ns before the falling-edge
  one (281 flops), so the ADC port registers are 1.34 ns apart.
- ``test_mode`` and ``scan_en`` are constant in every mode, so no repair
  buffered them, and the ``test_mode`` net reached the clock mux selects with
  a 3.8 ns slew.
- The shift evt_clk output runs through all three stagger lines (7.6 ns at
  the slow corner) and the 30 mA pad into 10 pF (4.1 ns), 0.3 ns over the
  tester's strobe. The shift port skew at ``test_clk`` (4.5 ns) is the
  stagger itself: the port registers of the four groups are clocked 2 ns
  apart at the typical corner by design.

The ECO stage was rewritten for these (commit named in the run table): it
removes repair buffers from the clock nets and marks every clock net
untouchable, puts three ``dlygate4sd3`` in front of the rising-edge ADC mux
(port registers then at 3.368 and 3.357 ns), repairs slew and load with the
test mode case analysis lifted, repairs setup and hold with both corners,
then hold at the fast corner alone and at the slow corner alone, each
session extracting with the corner's scaling, and routes the design again.

Timing ECO
----------

The first ECO round routed its changed nets incrementally on the guides
restored from the database, and the detailed router refused them:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(407.37, 851.42) end=(407.52, 852.18), layer Metal2 on net net19983

The ECO now routes the whole design again after its repair rounds. Its
second version (commit 5f5949e) ran in four sessions, about 30 minutes in
all, most of it in the routing:

.. list-table::
   :header-rows: 1

   * - Session
     - What changed
     - Slack after (ns)
   * - slow and fast, capacitance x1.12
     - 6 clock-root buffers removed, 3 ADC tree delay cells, 24 buffers from
       slew and load repair, 5 cells resized for setup, 27 hold cells
     - setup 0.000 (from -0.902), hold +0.050
   * - fast alone, x0.88
     - 39 hold cells (worst was evt_data[2] at -0.209)
     - hold +0.050
   * - slow alone, x1.12, then routed again
     - no repair needed; 66,968 nets routed afresh, 0 violations; antenna
       rounds 115, 7, 0
     - func setup +0.115, hold -0.162; shift +0.574 / +0.224
   * - fast alone, report
     - none
     - func setup +2.375, hold -0.057

Routing the design again after the hold repair moved wires, so hold at both
corners is slightly negative once more in the flow's own reading. The stage
ends with 70,521 cells (1.254 mm2), 3,182 of them in the trees and 2,282
hold cells (2.97%).

A first run of this ECO was lost: its script was edited while the session
that sourced it was still running, and OpenROAD went on reading the edited
file, which stopped it with an undefined variable after 25 minutes. Scripts
are not edited while a run uses them.

Finishing and sign-off
----------------------

``make final`` wrote the final database, the netlist and the GDS with its
seal ring and fill in about 6 minutes (fill 290 s). ``signoff run
signoff/juazeiro.toml`` and ``make checks`` were then started by hand, side
by side, on that output.

Sign-off timing, worst slack of each kind (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Output setup / hold
   * - func slow
     - -0.204
     - -0.172
     - +4.526 / +2.245
   * - func typical
     - +2.001
     - -0.091
     - +6.355 / +0.820
   * - func fast
     - +2.379
     - -0.003
     - +7.343 / +0.063
   * - shift slow / typical / fast
     - +13.536 / +15.916 / +17.184
     - +0.269 / +0.154 / +0.071
     - -0.589 / +5.093 / +8.046 (setup)
   * - capture slow / typical / fast
     - +13.536 / +15.916 / +17.159
     - +0.174 / +0.101 / +0.062
     - all met

Against the routed database before the ECO, functional setup went from
-0.729 to -0.204 ns, slow hold from -0.536 to -0.172 ns and the event port's
output hold at fast from -0.251 to +0.063 ns. The shift evt_clk output
went from -0.304 to -0.589 ns, since the clock-root buffers that had sped it
up were removed.

The project checks (``build/juazeiro/checks/summary.txt``):

.. code-block:: text

   hold_area         3.02%                                   PASS
   floorplan_placed  utilisation 51.3%, chains 0.5% apart    PASS
   tm2_spacing       0 places too close                      PASS
   clock_slew        worst 1.314 ns (capture slow) against 0.15 ns   FAIL
   stagger           slow 1.31/3.12/3.17, typ 0.83/1.97/2.05, fast 0.58/1.35/1.44 ns   FAIL
   shift_ir          VDD 0.30%, VSS 0.33%                    PASS
   reset_x           0 unknown of 3000 samples               PASS
   scan_shift        8 of 8 chains                           PASS
   mbist             DONE=1 FAIL=0 RESULT=0x0000             PASS

``floorplan_final`` stopped on the final database (``dbWire`` has no
``getGeometry``); after the fix it passed there, with 0 signal wires above
Metal5, and failed on a copy given one TopMetal1 wire. The stagger failure
led to the finding that setup repair had removed three of the five delay
cells of the first stagger line. The flow now keeps repair off the clock
wrapper cells, and off the clock nets while it repairs after the tree; this
has not run yet.
