Fifth full pass
===============

Run ``pass4`` ended with sign-off failing on capture port skew at slow
(1.504 ns against 1.5 ns) and with slew (2.968 ns against 2.507 ns, 6 pins)
and SRAM output load (71.29 fF against 64 fF, 3 pins) at slow open; the
project's clock pin slew check failed at 0.261 ns against 0.15 ns. This pass
took each to its cause on copies of ``pass4``'s databases; the pass itself
(run ``pass5``) is one ``make signoff SIGNOFF_FLAGS=--record`` in a git
worktree with an empty build folder, at 6 threads. Figures come from the
stage logs and reports named in each section.

Slew and load after the final round
-----------------------------------

The final ECO round of ``pass4`` found 22 slew and 17 capacitance violations
on its extraction, inserted 31 buffers on 54 nets, and routed only what it
had touched. Sign-off still found ``_052481_/Y`` (an ``sg13g2_o21ai_1``) at
2.966 ns and three outputs of the event buffer SRAM over 64 fF. A session set
up as the ECO's, reading the ECO's own extraction of the final database
(``diag5``), read the same: 2.969 ns at ``_052481_/Y``, with or without the
placement estimate loaded first. The net was not one of those that the round
changed: its capacitance is 0.176 pF in sign-off's SPEF at fast and 0.155 pF
(0.88 times that) in the ECO's, before and after the round.

So the resizer saw the violation in the timing graph but judged the net on
its own placement estimate, where the 421 um from the driver at
(2906, 599) to its load at (2681, 403) stays under the limit with 20% margin.
The same holds for the SRAM outputs, whose capture flops stand 207 um from
the pin (``A_DOUT[14]`` at (2464, 550), its flop at (2257, 494)): routed
around the macro, the wire carries more than the estimate.

The ECO now reads the extracted slews and loads after ``repair_design`` in
every round (``split_electrical``), at the slow scenes, and puts a
``sg13g2_buf_4`` beside the driver of each net that stands within 10% of a
limit; the buffer then drives the wire. Pads' own pins (the board load,
judged by sign-off against the pad tables), clock nets, held nets and port
nets are left out. A dry run on ``pass4``'s final database listed 18 nets:
the six pins over the limit, the six SRAM outputs within 10% of 64 fF, two
SRAM enable and address inputs within 10% of 0.595 ns, and nets at 2.26 to
2.46 ns. The ECO now runs two final rounds, so that the second reads the
wires that the first routed again.

Capture port skew
-----------------

In capture mode the test clock reaches the ring port registers through the
ring clock mux and a small tree, 2.09 ns at slow on ``pass4``, where the mean
of the test clock's 102 port registers was 3.60 ns. The ECO's clock edits
now put one ``sg13g2_dlygate4sd3_1`` (about 0.62 ns at slow) at the ring
clock mux's test input. That moves the ring registers later in shift and
capture mode only; in shift mode they belong to stagger group 0, whose other
registers are clocked later too. The functional ring clock keeps its own
input.

Clock pin slew
--------------

The project check reads the slew at every clock pin at slow, typical and
fast. On ``pass4`` it found 17 pins over 0.15 ns at slow, of three kinds:

- The input pads' own outputs: ``u_pad_core_clk/p2c`` 0.261 ns, test clock
  0.192, ADC clock 0.183 and ring clock 0.181 ns. The kit's Liberty for
  ``sg13g2_IOPadIn`` gives a falling transition at ``p2c`` of 0.208 ns at its
  smallest load point (24 fF) at slow, and 0.168 ns extrapolated to no load,
  so no pad input can meet 0.15 ns at slow; at typical it gives 0.132 ns at
  24 fF. The core clock pad drives 290 um of wire to its first buffer: the
  north SRAM row stands flush with the core edge in front of the pad, and the
  55 um channels between its macros hold no rows. The tree stage now puts a
  pad's first buffer on the row nearest to the pin; for the core clock pad
  that is still below the SRAM row (292 um on this pass's tree stage), and
  the others moved by under 4 um.
- Inputs of leaf buffers of core group 3 and lane 1 (0.195 to 0.203 ns). Their
  driver is an ``sg13g2_buf_16`` of the tree's lowest H-tree level, at
  0.124 ns at its output and 0.217 ns at its farthest leaf buffer 219 um away
  (``clkbuf_6_5_0`` of group 3, ECO-like session on ``pass4``'s final
  database). The wire's resistance makes the difference: the net's load is
  light for a ``buf_16``.
- Clock net repeaters on the test clock (0.152 to 0.196 ns).

The pads are a limit of the pad cell. The leaf nets would need the tree's
last level split or wider wires; neither was done in this pass.

ECO trial
---------

The ECO with these changes ran on ``pass4``'s routed database at 6 threads
(``ecotest5``, 99 minutes beside the pass's first stages), and sign-off's
``slack``, ``electrical`` and ``clocks`` groups read its database
(``signoff run --only clocks,electrical,slack``, with ``pass4``'s synthesis
netlist and chains report):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock edits
     - two delay cells at the rising-edge ADC tree, one at the ring clock
       mux's test input, one group balance buffer (group 0)
   * - first round
     - 15 nets split at their drivers; 536 cells new, resized or moved
   * - whole design routed
     - setup -0.651 ns at slow before the final rounds (two-corner session)
   * - final round 1
     - 9 nets split; 157 cells changed, 264 nets routed again; setup +0.005 ns
       at slow after it
   * - final round 2
     - 1 net split (``_052423_``, 2.41 ns); 36 cells changed, 64 nets routed
       again; router 0 violations
   * - read afresh, each corner alone
     - setup +0.151 ns and hold +0.047 ns at slow, hold +0.062 ns at fast;
       no slew or load over a limit at slow or fast apart from the pads'
       board pins; hold cells 2.32% of cell area
   * - sign-off ``slack``
     - 57 of 57 items pass: setup +0.302 ns, hold +0.072 ns
   * - sign-off ``electrical``
     - slew 0 pins over at slow, SRAM outputs within 64 fF; failed only on
       the two pending rows that no longer applied
   * - sign-off ``clocks``
     - capture port skew at slow 1.124 ns (bar 1.5 ns, ``pass4`` 1.504 ns),
       now set by an ADC register at 2.468 ns against the mean of 3.592 ns;
       failed only on the pending row that no longer applied

The three pending rows were removed before the pass's sign-off stage
(commit d75d341, which changes no flow input).

Run ``pass5``
-------------

Run ``pass5`` ran ``make signoff SIGNOFF_FLAGS=--record`` in a git worktree
with an empty build folder at 6 threads (``runF``), from commit d9c62d1; the
worktree moved to commit d75d341 during the ECO, which changes only
``signoff/pending``, so no stage's inputs changed. Synthesis, placement and
scan stitching came out as on ``pass4`` (the chains report is the same file),
so the list of shift port registers still applies (``offset_registers``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - Hold at slow / fast (ns)
     - Notes
   * - clock trees
     - +0.009
     - +0.058 / +0.050
     - each corner alone, placement estimate; 210 clock net buffers,
       16 minutes
   * - global route
     - -0.131
     - +0.066 / +0.055
     - the stage's two-corner session (event clock paths left to the
       single-corner sessions, which read -0.450 / -0.231 ns there);
       overflow 0, 41 minutes
   * - detailed route
     - -0.747
     - -1.148 / -0.498
     - each corner alone from its SPEF; router 0 violations, 41 minutes
   * - ECO
     - +0.114
     - +0.005 / +0.059
     - read afresh each corner alone; 13, 5 and 0 nets split in its three
       rounds; no slew or load over a limit at slow or fast; router
       0 violations; 87 minutes
   * - sign-off
     - +0.257
     - +0.036 / +0.074
     - worst over every mode, each corner alone; at typical setup +2.012
       and hold +0.134

Sign-off read ``SIGNOFF OPEN``: 27 groups pass, and only ``routing`` is open,
on its ``tool:`` row (``top_layer`` counts the 41 signal ports' bond pad pins
on TopMetal2; tried again on this run with signoff 1.6d). Against
``pass4``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``pass4``
     - ``pass5``
   * - verdict
     - FAIL, 23 groups pass
     - OPEN, 27 groups pass (routing's ``tool:`` row)
   * - worst setup / hold
     - +0.294 / +0.046 ns
     - +0.257 / +0.036 ns (both at slow in func)
   * - slew at slow
     - 2.968 ns, 6 pins
     - 0 pins over
   * - SRAM output load at slow
     - 71.29 fF, 3 pins
     - 0 pins over
   * - port skew at the test clock in capture (slow)
     - 1.504 ns
     - 1.037 ns, set by an ADC register (2.498 ns against a mean of 3.536 ns)
   * - port skew at the test clock in shift
     - passes with the list of ``pass4``'s chains
     - passes (the same chains)
   * - output hold of the event port at fast
     - +0.475 ns
     - +0.457 ns (``evt_data[4]``)
   * - DRC markers (main rules), LVS
     - 0, pass
     - 0, pass
   * - static IR drop, functional
     - 1.39%
     - 1.38% (16.6 mV, VSS) at 96.45 mW
   * - hold cells
     - 2.41%
     - 2.28% (1,754 cells)
   * - placed cells
     - 70,363
     - 70,359

The sign-off run took 55 minutes at 6 threads (LVS 3,278 s, DRC 2,462 s,
mutants 2,203 s, all side by side).

Project checks on run ``pass5`` (``make checks``, 9 of 11 pass):

.. code-block:: text

   hold_area         2.37%                                           PASS
   floorplan_placed  utilisation 51.3%, chains 0.7% apart            PASS
   floorplan_final   utilisation 56.1% (not judged), chains 0.7% apart PASS
   offset_registers  19 listed registers match the chains report     PASS
   tm2_spacing       0 places too close                              PASS
   clock_slew        worst 0.261 ns (func slow) against 0.15 ns      FAIL
   stagger           slow 3.15/3.16/3.21, typ 2.00/2.00/2.04,
                     fast 1.38/1.38/1.41 ns                          PASS
   shift_ir          VDD 0.32%, VSS 0.33%                            PASS
   reset_x           0 unknown of 3000 samples                       PASS
   scan_shift        7 of 8 chains                                   FAIL
   mbist             DONE=1 FAIL=0 RESULT=0x0000                     PASS

``clock_slew`` found 19 pins over 0.15 ns at slow: the core clock pad's output
(0.261 ns), the leaf buffer inputs of core group 3 (up to 0.227 ns, and
0.201 ns at typical), the test and ADC clock pads' outputs (0.205 and
0.183 ns) and test clock repeaters. The new delay cell at the ring clock mux's
test input reads 0.159 ns at its input.

``scan_shift`` failed on chain 1 (group 0): its pattern came out after 1,222
cycles instead of 1,229. The simulation's cell models delay every
``sg13g2_dlygate4sd3_1`` by 0.4 ns (meant for the stagger lines) and give the
clock trees no delay, so the new cell at the ring clock mux's test input
clocks the ring registers 0.4 ns after their chain neighbours in the model.
On the extracted layout they are clocked before the others, and sign-off's
shift hold passes at every corner. The same netlist with that one cell
turned into a ``sg13g2_buf_1`` shifted all eight chains (``scantest``):

.. code-block:: text

   scan_shift: chain 1: 1229 flops, 105 of 208 bits wrong, the pattern comes out after 1222 cycles
   (with the cell as a buffer)
   scan_shift: chain 1: 1229 flops, 208 bits out after exactly 1229 cycles
   PASS scan_shift: 8 of 8 chains (1229 to 1237 flops) shift out after exactly their length

The release run keeps this failure as it stands; the model's fix is a change
of the check, made after the release.

The hand-off: plain ``make handoff`` refused the layout on ``scan_shift``,
and ``make handoff HANDOFF_IGNORE_VERDICT=1`` built and read back the views,
marked NOT A RELEASE (``release.txt``: verdict OPEN, GDS sha256
33a1625ae851...).

``signoff run signoff/juazeiro.toml --release`` on the same build (55 minutes,
beside the project checks and the hand-off) read SIGNOFF FAIL: 28 groups pass,
the record check among them (16 of 16 figures equal to the renewed
``runs/signoff.csv``), and routing fails on ``top_layer``, since a release run
allows no open row. CI (``.ci/run`` on a clean clone with an empty HOME)
passed on the release commit d75d341 in 810 s.

Still open: the clock pin slew (pads and the tree's lowest H-tree nets), the
scan shift simulation's delay model, the routing ``tool:`` row, the core
clock tree root's detour, and the thin hold margin at slow (+0.036 ns).

After the release
-----------------

The scan shift simulation now models the delay cells at clock mux inputs
outside the stagger lines like the tree's buffers, without delay; it finds
them in the netlist by what they drive (an input of a clock mux of the clock
and reset block). On ``pass5``'s final netlist it converted two cells (the
ring clock's test input and the last of the two ADC tree cells) and passed
8 of 8 chains. With a ``sg13g2_dlygate4sd3_1`` put after the ring clock mux,
which it does not convert, it failed as before (chain 1 came out after 1,222
cycles). ``make checks`` has not been run again with it, so ``signoff/pending``
keeps the row until the next full pass. The comment of the tree stage's
nearest-row placement was corrected at the same time; that changes the clock
tree stage's inputs, so the head of main rebuilds from that stage.
