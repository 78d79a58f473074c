Clock tree and global route, first attempt
==========================================

The clock tree stage (``flow/scripts/cts.tcl``) and the global route stage
(``flow/scripts/groute.tcl``) ran once on a stitched placement of the 2100 um
die, before the die grew to 2300 um, so the figures below are for that
outline. Detailed routing was not started, because the route stage refuses
to run with overflow or with setup worse than -0.1 ns.

Clock tree
----------

Trees were built at fanout 8 with ``sg13g2_buf_4``, ``_8`` and ``_16``, with
the 42 SRAM clock pins taken off their gates during the build and put back
after it. Buffers in front of the four group muxes brought the group
latencies at the slow corner from 2.579 to 2.726 ns (147 ps apart) to 2.703
to 2.760 ns (57 ps apart). Timing repair then ran over six scenes (func,
shift and capture at slow and fast).

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - func slow
     - -1.953 / -9.943
     - -3.715 / -27.70
   * - func fast
     - -1.953 / -1.953
     - -6.856 / -82.67
   * - shift slow
     - -2.054
     - +0.226
   * - shift fast
     - +7.052
     - -0.022
   * - capture slow
     - +7.519
     - +0.056
   * - capture fast
     - +11.079
     - -0.022

The stage held 65,870 cells (1,210,174 um2), 2,844 of them in the trees and
1,886 hold cells (2.54% of cell area by the stage's own count; the
project's hold-area script did not run on it). ``report_clock_skew`` read
1.615 ns at slow: the clock gates of the SRAM wrappers and the lanes sit on a
shallower tree, so SRAM clock pins arrive about 0.75 ns before the flops.

The worst functional paths are the forwarded ``evt_clk`` port (timed as data
against ``core_clk``), the core-to-divided-clock paths into the event output
registers, and the event outputs' hold at -3.7 ns (slow) and -6.9 ns (fast).
These figures come from one session with both corners loaded, which mixes a
generated clock's latencies between corners, so they must be checked again
with one corner loaded before the outputs are padded. Real logic paths also
fail: ``u_regs.sample_count[20..23]`` by 0.12 to 0.72 ns.

Tool behaviour met on the way:

- A scene defined after ``estimate_parasitics`` stops the tool with an
  assertion, so all six scenes are defined first.
- Reading a test-mode SDC a second time put its constraints into func. Each
  SDC is now read once, in the order shift, capture, func.
- The tree builder takes the clocks of the last scene defined.
- ``global_route -congestion_report_file`` stopped with ODB-0269 after 18
  minutes of routing, so no report file is written.

Global route
------------

With 2,926 diodes at the SRAM pins and layer adjustments of 0.65 (Metal2),
0.5 (Metal3) and 0.15 (Metal4, Metal5), global route took 20 minutes and
left an overflow of 87 at 20.4% usage:

.. list-table::
   :header-rows: 1

   * - Layer
     - Max H / Max V / Total overflow
   * - Metal2
     - 0 / 3 / 7
   * - Metal3
     - 3 / 1 / 25
   * - Metal4
     - 0 / 4 / 36
   * - Metal5
     - 2 / 0 / 19

Setup at the slow corner read -4.910 ns (TNS -176.2 ns) at global route,
3 ns worse than after the tree, and hold -2.908 ns. The paths were not read.
Antenna repair found 194 violations and was stopped while it rerouted 901
nets.

Open after this attempt
-----------------------

- The falling-edge ADC clock stops at its inverter, so the fall mux output
  has no tree and breaks fanout 8.
- Scan enable tree buffers drive 56 to 77 pins, the ``test_mode`` net has a
  3.4 ns slew at the mux select pins, and ``adc_data[7]`` runs unbuffered to a
  chain head in group 3.
- The overflow regions, the cause of the 3 ns loss at global route, the
  forwarded and divided clocks with one corner loaded, and the shift setup at
  ``evt_clk`` (-2.05 ns against the 10 ns strobe) are not yet diagnosed.
