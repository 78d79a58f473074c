Release 1.0
===========

Release 1.0 of Juazeiro-PSD is the full chip in IHP SG13G2: sixteen channels
of charge-division position processing, a 120 MHz core, 13 SRAM macros and
65 pads on a die of 3441 x 2300 um with seal ring and fill. It is built by
``make signoff`` from a clean checkout of commit (release run), which runs
every stage to the GDS, the sign-off command and the project's own checks,
and it is handed over by ``make handoff``. The integration notes list the
files of the hand-off and what you do with each.

Each ``(release run)`` below stands for a figure of that run, from its
``report.json``, the project checks' ``summary.txt`` or the hand-off's
``release.txt``.

State
-----

The sign-off verdict of the release run is (release run). The chip is signed
off only if that verdict is SIGNOFF PASS and every project check passes. An
item that fails at the release stands in ``signoff/pending`` with its figure
and cause, and the layout is then handed over from the best routed database
with a README that says it is not signed off. The GDS handed over has the
sha256 (release run).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Release 1.0
   * - Setup, every mode, slow and fast, extracted, 5% OCV
     - 0 ns or more
     - (release run)
   * - Hold, every mode, slow and fast
     - 0 ns or more
     - (release run)
   * - Static IR drop, functional, at the workload's power
     - 1.6% per rail (the specification's 2% at 1.25 times that power)
     - (release run)
   * - Static IR drop, shift, every flop toggling
     - 2% per rail
     - (release run)
   * - Workload power, typical corner
     - none
     - (release run)
   * - Hold buffers
     - under 10% of cell area
     - (release run)
   * - Scan chain balance
     - within 10%
     - (release run)
   * - Scan shift through all eight chains, staggered clocks
     - every chain shifts its length
     - (release run)
   * - Memory BIST on the final netlist
     - done, no failing memory
     - (release run)
   * - DRC (main decks) and LVS
     - no marker, no waiver
     - (release run)
   * - Logic cells at synthesis, buffers and ties aside (sign-off's size check)
     - at most 96,000
     - (release run)

Checks not run
--------------

The kit's extra DRC rule decks are not run. ``decks.extra_rules = false`` in
``signoff/juazeiro.toml`` leaves them out, as a release run of the sign-off
command does for a design of over 10,000 cells, and the file states the
reason: on the second full pass two of them (the main rules and the latch-up
rules, each flat on one core) had not ended after 3 hours 8 minutes, so a
full sign-off run never reached its verdict. Sign-off prints this note on
every run. The DRC of the release therefore covers the main decks (back end,
front end, wells and density) only.

Sign-off notes, and does not count, the ``Pad.fR`` markers between the kit's
bond pad and its I/O cell.

The routing check's ``top_layer`` item stays open with a reason that starts
with ``tool:``. It counts the signal ports' bond pad pins, which lie on
TopMetal2 in the kit's pad cells, as nets above Metal5. The project's
floorplan and scan check stands in by counting signal wires above Metal5 on
the final database.

IR drop is judged static only, and the workload's power leaves glitch power
out, because its activity comes from a simulation without cell delays.

The hand-off reports time the functional and shift modes at slow and fast.
The capture mode and the typical corner are timed by sign-off alone, and the
Liberty views cover the functional mode only.

Known weaknesses
----------------

These stood in ``signoff/pending`` after the latest full pass (run
``pass3``), which is not the release run. The release run gives its own
figures, and a row that it passes leaves the list.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Item
     - Cause and state
     - Run ``pass3``
     - Release 1.0
   * - Output hold of ``evt_valid`` (functional mode)
     - Hold repair gave the event data outputs their delay but not
       ``evt_valid``, whose register drives its pad and the next scan flop.
       The flow now puts delay cells ahead of such a pad.
     - -0.892 ns slow, -1.262 ns fast
     - (release run)
   * - Port skew at ``test_clk`` in shift
     - The port registers of the four scan groups are clocked by shift clocks
       that the architecture staggers 2 ns apart at the typical corner, so
       the bar of 1.5 ns cannot hold for them as planned.
     - 5.153 ns at slow
     - (release run)
   * - Slew at slow
     - The ECO repairs slew before its last routing, whose wires and antenna
       diodes come out longer. The limit is 2.507 ns.
     - 3.183 ns, 15 pins
     - (release run)
   * - Load on the event buffer SRAM's outputs
     - The same cause as the slew. The limit is 64 fF.
     - 85.35 fF at slow
     - (release run)
   * - DRC ``TV2.a`` and ``TV2.b``
     - An east supply pad strap's TopVia2 array overlapped the grid's own
       array over the ring. The power grid stage now cuts the strap's array
       round the grid's.
     - 10 and 25 markers
     - (release run)
   * - Clock pin slew (project check ``clock_slew``)
     - The routed clock wires come out slower than the tree stage's
       estimate, and an input pad drives its first buffer across the gap to
       the core. The target is 0.15 ns.
     - 0.379 ns at slow
     - (release run)

The fixes for ``evt_valid``, the TopVia2 markers and a second buffer behind
each clock input pad were made after run ``pass3`` and have not been through
a full pass.

The hand-off has weaknesses of its own:

- Each Liberty view gives one delay per arc, the late one of its corner, and
  no on-chip variation. Use the fast view for hold on the board.
- The event port's arcs start at every rising edge of ``core_clk``, while
  only every other edge launches the port. Your constraints must define the
  divided clock at ``evt_clk`` (see the timing views in the integration
  notes).
- The supply pins appear in the Liberty views as inputs without timing, not
  as power pins.
- The LEF obstructs every routing layer over the whole die and leaves only the
  bond pads open on TopMetal2.
- The scan shift and MBIST logs are of the flow's final netlist. The
  hand-off checks that it holds the same statements as the netlist handed
  over, apart from the pad cells.
