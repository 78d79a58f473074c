Integration notes
=================

Juazeiro-PSD is delivered as a complete chip with its pad ring, seal ring and
fill. It replaces an older readout chip on existing detector boards, so the
pad order on the south edge follows the old board. This note gives what you
need to place the chip on a board, to run it and to use its hand-off views.
The pads, registers and protocols are in the interface document.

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
on every input. It judges the port budgets in the interface document at the
slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with 5% on-chip
variation. The release notes say which of them the released layout meets.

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

The hand-off is one folder, ``build/juazeiro/handoff/``, which ``make
handoff`` fills from the last ``make signoff``. It builds nothing of the
layout. It copies the GDS that sign-off judged with the netlist and the
parasitics that sign-off took from the final database, writes the abstract,
the timing views and the reports, reads every view back, and ends with a
manifest. A full run takes about 9 minutes at 6 threads on this machine
(hand-off of run ``pass6``, the run of release 1.0.1, beside another sign-off
run; it wrote and read back 39 files, 512 MB).

``make handoff`` refuses the layout, and leaves no views, when one of these
holds:

- sign-off's ``report.json`` or the project checks' summary is not newer than
  the GDS;
- the GDS or the final database differs from the file whose sha256 sign-off
  recorded;
- the sign-off verdict is other than PASS or OPEN;
- the shift IR, scan shift or MBIST check failed;
- the netlist that the checks simulated differs from sign-off's netlist in
  anything but the pad cells.

Release 1.1.1, the functional ECO on release 1.1, has its hand-off in
``build/juazeiro_bist/handoff/``, which ``make bist-handoff`` at commit
8e8328d fills in the same way from the ECO's sign-off run and checks (run ``bist2``, written without
overrides in about 7 minutes: 39 files, 512 MB). Release 1.1 (run ``pass9``)
has no hand-off: ``make handoff`` refused it, since the scan shift check fails
on the SRAMs' BIST write and read enables (``doc/release.rst``), which the ECO
holds at 0.

``make handoff HANDOFF_IGNORE_VERDICT=1`` lets a failed verdict or a failed
check through, for trials on a layout that is not signed off. The run then
prints a banner at its start and end, and ``release.txt`` carries the line
``NOT A RELEASE``. Do not pass such a folder on.

Files
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Made by
     - What you do with it
   * - ``juazeiro.gds``
     - copy of the flow's final GDS (``make final``), with seal ring and fill
     - Send it to the foundry. The top cell is ``juazeiro_chip``.
   * - ``juazeiro.v``
     - copy of the flat netlist that sign-off exported from the final database
     - Simulate it with the kit's cell models, or time it with the SPEF files.
       The bond pads are instances of ``bondpad_70x70``. Cells without signal
       pins (fill, pad fillers, corners, supply pads) are left out.
   * - ``juazeiro_<corner>.spef``
     - copies of sign-off's parasitics, one for each corner
     - Read them with ``juazeiro.v``. Their net names match the netlist.
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - copies of the constraints of each mode
     - Time the netlist in a mode, one mode a session.
   * - ``juazeiro.lef``
     - ``flow/scripts/handoff_lef.tcl`` on the final database
     - Place the die in a package or module design. It gives the outline, one
       pin on TopMetal2 on each bond pad, and obstructions.
   * - ``juazeiro_<corner>.lib``
     - ``flow/scripts/handoff_liberty.tcl``, one OpenROAD session per corner
     - Time the chip on the board at slow, typical or fast. See below.
   * - ``reports/timing_<mode>_<corner>.rpt``
     - ``flow/scripts/handoff_timing.tcl``, one session per mode and corner
     - Read the slack of the functional and shift modes at slow and fast.
   * - ``reports/ir_func.rpt``, ``reports/ir_shift.rpt``
     - ``flow/scripts/handoff_ir.py`` on sign-off's ir and power groups and
       on the project's shift IR check
     - Read the power and the static drop of each core rail.
   * - ``reports/scan_shift.log``, ``reports/mbist.log``
     - copies of the logs of the project's scan_shift and mbist checks
     - Read the shift of all eight chains under the staggered clocks and the
       memory BIST run on the final netlist.
   * - ``reports/signoff.json``, ``reports/checks.txt``
     - copies of sign-off's report and of the project checks' summary
     - Look up any sign-off item or figure.
   * - ``release.txt``
     - ``flow/scripts/handoff_gate.py``
     - Check the verdict, the checks and the sha256 of the GDS and database.
   * - ``logs/``
     - every step of the hand-off, with the read-back
     - Look up how a view was made or read back.
   * - ``manifest.txt``
     - ``flow/scripts/handoff_manifest.py``
     - Check the folder after a copy (see below).

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The timing reports cover ``func`` and ``shift`` at slow
and fast. The typical corner and the capture mode are timed by sign-off and
are in ``reports/signoff.json``.

Timing views
~~~~~~~~~~~~

Each Liberty view holds the cell ``juazeiro_chip`` in the functional mode. It
is written with the design alone in its session, with sign-off's SPEF of that
corner and the same cell Liberty as sign-off (the flow platform's files for
the standard cells, the kit's for pads and SRAMs), so that a view never mixes
two corners. It gives:

- the setup of each data input against ``adc_clk``, ``ring_clk`` or
  ``core_clk``, and its hold where the constraints time one;
- clock-to-output tables of every output over its load;
- the chip's internal clock latency as clock tree path arcs on
  ``core_clk``, ``adc_clk`` and ``ring_clk``.

Set the chip's clocks as propagated in your analysis. With ideal clocks
OpenSTA leaves the internal latency out, and the event port arcs then read
4.8 ns short at slow (views of run ``pass3``).

The event outputs (``evt_data``, ``evt_valid`` and ``evt_clk``) are launched by
``core_clk`` divided by two inside the chip. OpenSTA's model writer gives no
arc for a clock generated inside the design, so the hand-off measures these
arcs itself in the same session and writes them from ``core_clk``, rising
edge, at 2 to 30 pF. Only every other rising edge of ``core_clk`` launches
them. Define ``evt_clk`` at the chip's pin as a clock generated from
``core_clk`` divided by two, and time ``evt_data`` and ``evt_valid`` against
it as the interface document states.

The delays hold no on-chip variation, as in OpenSTA's own model. The timing
reports and sign-off apply 5%. The supply pins appear in the views as inputs
without timing.

Timing and IR reports
~~~~~~~~~~~~~~~~~~~~~

A timing report starts with the worst and total slack of setup and hold. It
then gives the worst path of each path group with the 20 worst endpoints, the
worst setup and hold slack through every port, the skew and latency of each
clock, and a table of clock latency by group. In the shift mode the groups
are the four stagger groups, each found by the shift-select mux on its clock
path (group 0 has none). In the functional mode they are the four core clock
groups, and registers of the ADC, ring and event clocks are listed under
``none``.

The functional IR report gives the workload's power from sign-off's power
group and the drop of each rail from its ir group, with the limit that
sign-off applied. The shift report gives the same from the project's shift IR
check. Both list the ten cell pins with the largest drop on each rail. Filler
cells are left out of that list.

Read-back
~~~~~~~~~

Before the manifest is written, ``make handoff`` reads every view back and
fails on one that does not load:

- KLayout opens the GDS, finds ``juazeiro_chip`` as its only top cell and
  checks its size against the LEF, the seal ring and the fill;
- OpenROAD reads the LEF and each Liberty view, checks that every LEF pin is
  in the view and that every output has an arc, links a board netlist that
  holds the chip and times the event port from ``core_clk``;
- OpenROAD links ``juazeiro.v`` with each corner's SPEF and the functional
  SDC, checks that every loaded net has parasitics, and reports the worst
  setup and hold slack.

To check a copy of the folder, run::

   python3 flow/scripts/handoff_manifest.py --verify <folder>

It fails on a missing, extra or changed file.
