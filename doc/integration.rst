Integration notes
=================

Juazeiro-PSD is delivered as a complete chip with its pad ring, seal ring and
fill. It replaces an older readout chip on existing detector boards, so the
pad order on the south edge follows the old board. This note gives what you
need to place the chip on a board and to run it. The pads, registers and
protocols are in the interface document.

Pad ring
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in order (west to east, or south to north)
   * - South
     - ``adc_data[0..7]``, IOVDD, IOVSS, ``adc_data[8..15]``, ``adc_clk``,
       ``adc_frame``, VDD, VSS, ``evt_data[0..3]``, IOVSS, IOVDD,
       ``evt_data[4..7]``, ``evt_valid``, ``evt_clk``, ``evt_ready``
   * - North
     - ``core_clk``, ``rst_n``, ``veto``, ``ts_sync``, ``busy``, three VDD and
       VSS pairs, two IOVDD and IOVSS pairs
   * - West
     - ``ring_clk``, ``ring_din``, ``ring_load``, ``ring_dout``, one VDD and
       VSS pair, one IOVDD and IOVSS pair
   * - East
     - ``test_clk``, ``test_mode``, ``scan_en``, one VDD and VSS pair, one
       IOVDD and IOVSS pair

The core supply is 1.2 V on six VDD and six VSS pads. The I/O supply is 3.3 V.
Tie ``test_mode`` and ``scan_en`` low on the board, and ``test_clk`` low when
no tester drives it.

Board conditions
----------------

The sign-off timing assumes a 10 pF load on every output and a 1 ns transition
on every input. The port budgets in the interface document are met at the
slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with 5% on-chip
variation.

Bring-up
--------

After ``rst_n`` rises the core is held in its own reset (``CONTROL.CORE_RESET``
is 1). A typical start is:

1. Read ``ID`` over the ring.
2. Run the memory BIST and check ``STATUS.MBIST_FAIL``.
3. Write ``SHAPER_K``, ``SHAPER_L`` and the position tables, which are
   accepted only in core reset, then the other registers.
4. Pulse ``ts_sync`` if the board's time base needs it.
5. Write ``CONTROL`` to 0. Each channel warms up for ``max(K, L)`` samples
   before it detects peaks.

Keep ``evt_ready`` high whenever the receiver can take a further event. The
port never cuts an event, so the receiver must accept up to 10 bytes after it
lowers ``evt_ready``.

Hand-off views
--------------

Once ``make signoff`` has passed, or has left only open items, ``make handoff``
collects the views of the signed-off layout in ``build/juazeiro/handoff/`` and
lists them. It stops if the sign-off report is older than the GDS.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``juazeiro.gds``
     - Layout of ``juazeiro_chip`` with every cell, pad and SRAM, the seal
       ring and the fill
   * - ``juazeiro.v``
     - Final netlist, without fill, corner and bond pad cells
   * - ``juazeiro.lef``
     - Abstract of the chip
   * - ``juazeiro_slow_1p08V_125C.lib``, ``juazeiro_typ_1p20V_25C.lib``,
       ``juazeiro_fast_1p32V_m40C.lib``
     - Timing models in functional mode, one for each corner
   * - ``juazeiro_slow_1p08V_125C.spef`` and the same for the other corners
     - Parasitics of the sign-off run
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - Constraints of each mode
   * - ``report.json``
     - Sign-off report

Each timing model is written in an OpenROAD session of its own, because a
session with several corners loaded mixes their clock latencies.
