Functional ECO (bist1, bist2): release 1.1.1
============================================

Release 1.1 failed one project check. In the scan shift simulation on the
final netlist of run ``pass9``, the BIST write and read enables of all 13
SRAMs followed two MBIST scan flops (506 edges each), because the three SRAM
wrappers of the frozen RTL gate ``A_BIST_EN`` and ``A_BIST_MEN`` with
``test_mode`` but not ``A_BIST_WEN`` and ``A_BIST_REN``. ``make handoff``
refused the layout for it.

The fix is a functional ECO on release 1.1's final database. The patch
``eco/bist_enables.patch`` adds the two missing gates to the wrappers, and
make applies it to a copy of the frozen RTL in ``build/juazeiro_bist/rtl``.
The script ``flow/scripts/eco_bist.tcl`` reads ``build/juazeiro/final/
juazeiro.odb``, puts one ``sg13g2_nor2b_2`` at the root of each enable's
buffer tree beside its MBIST flop (``A`` = ``test_mode``, ``B_N`` = the
flop), lets it drive the three tree buffers, and moves the MBIST's own loads
of the enable to the flop's net, so that the MBIST reads the ungated enable as
in the RTL. Every other cell is locked while the two gates are legalised, the
fill is taken out and put back, and only the changed nets are routed again.
The ECO has its own sign-off configuration, ``signoff/juazeiro_bist.toml``,
with the same limits, a ``[frozen]`` table on release 1.1's database that
excepts only the 13 SRAM instances, and goals of at most two added cells and
no removed, moved or resized cell. ``make bist-signoff`` builds it and runs
sign-off and the project checks on it; ``make signoff`` runs it after the
main flow. Since commit 62dc7f3, ``make signoff`` decides by both sign-off
runs and the ECO's checks, and prints the checks of release 1.1's own layout,
which fail on the two enables, without letting them decide (``make
signoff-verdict``, seen failing on a failed ECO status, a failed sign-off
status and a missing status file).

Run bist1: two enable nets left open
------------------------------------

The first run (commit 355d9a8) took 12.5 minutes to the routed database and
reported 0 router and 0 antenna violations. Sign-off's parasitics and routing
groups then found ``eco_bist_wen`` and ``eco_bist_ren`` without a wire. The
stored database keeps no global route, so the incremental global route had no
guides to start from and routed none of the changed nets, and the detailed
router routed nothing for them. The scan shift simulation and the reset check
on this netlist already passed (8 of 8 chains, 189 SRAM pins held).

Commit 34542aa runs a full global route of the stored database before the
edit, then the incremental one after it, and the script now fails when a
changed net has no wire.

Run bist2: the release run
--------------------------

The second run is ``make bist-signoff SIGNOFF_FLAGS=--record`` on commit
34542aa in a build folder that holds run ``pass9``'s ``build/juazeiro``
(release 1.1's stages, whose content stamps were unchanged). The ECO log::

   ECO BIST: A_BIST_WEN gate eco_bist_wen_gate on u_core.bist[11] (flop u_core.bist[11]$_DFFE_PN0P_), test_mode from net20179 at 88.9 um, 3 tree buffers, 13 A_BIST_WEN pins, 1 loads moved to the flop's net: _084801_/A
   ECO BIST: A_BIST_REN gate eco_bist_ren_gate on u_core.bist[10] (flop u_core.bist[10]$_DFFE_PN0P_), test_mode from net20179 at 9.5 um, 3 tree buffers, 13 A_BIST_REN pins, 2 loads moved to the flop's net: _084799_/B _084781_/B
   ECO BIST: 7 nets routed again: net17655 u_core.bist[11] eco_bist_wen net20179 net17675 u_core.bist[10] eco_bist_ren
   ECO BIST detailed route: 0 violations, 0 antenna violations

Sign-off's frozen group counts 10 nets routed again. A comparison of the two
DEF files that it wrote shows the three others: the detailed router moved
``_002405_`` (no change in length), ``_002414_`` (4.6 to 5.4 um) and the
clock leaf net ``clknet_leaf_207`` of core group 3 (128.2 to 130.0 um) while
it cleared the space round the new gates. The clock tree's cells and
connections are unchanged (frozen ``clock_tree`` 0 changes), and the clock
slew check passes on the result, but the ECO does not hold every clock wire
as it was.

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before (um)
     - Wire after (um)
   * - ``u_core.bist[11]`` (flop to gate and MBIST load)
     - 724.3
     - 52.6
   * - ``u_core.bist[10]``
     - 725.6
     - 66.0
   * - ``eco_bist_wen`` (gate to three tree buffers)
     - none
     - 703.4
   * - ``eco_bist_ren``
     - none
     - 682.9
   * - ``net20179`` (``test_mode``)
     - 1,343.3
     - 1,358.8

Stage times at 6 threads: ECO 750 s, final database 39 s, stream 53 s,
fill 3,443 s, picture 20 s; then sign-off (``-j 6``) and the project checks
side by side, about 49 minutes and 61 minutes.

Results
-------

Sign-off reads SIGNOFF OPEN: 29 groups pass, and routing is open only on its
``top_layer`` item, the ``tool:`` row that release 1.1 has as well
(``signoff/pending``). The frozen group passes 7 of 7 (ports, clock tree,
logic, placement, pins and outline unchanged but for the 13 excepted SRAM
instances) and the goals 6 of 6: 2 cells added, 0 removed, moved or resized.
The bench passes 18 of 18 on the patched RTL, equivalence holds between it
and the final netlist, and the mutants draw the same survivors as on release
1.1 (``runs/mutants.rst``).

The project checks pass 11 of 11, the first time on any release::

   scan_shift        8 of 8 chains, 13 SRAMs, 189 enable and clock pins held   PASS
   clock_slew        worst 0.136 ns (capture slow) against 0.15 ns, clock pad nets 0.182 ns (func slow) against 0.195 ns   PASS
   mbist             DONE=1 FAIL=0 RESULT=0x0000   PASS
   11 of 11 passed

Worst slack by mode and corner from sign-off (ns), before (run ``pass9``,
release 1.1) and after (run ``bist2``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.345
     - +0.345
     - +0.094
     - +0.094
   * - func, typical
     - +2.118
     - +2.118
     - +0.146
     - +0.128
   * - func, fast
     - +2.473
     - +2.473
     - +0.075
     - +0.072
   * - shift, slow / typical / fast
     - +15.257 / +16.864 / +17.760
     - same
     - +0.247 / +0.138 / +0.071
     - same
   * - capture, slow / typical / fast
     - +12.420 / +15.165 / +16.686
     - same
     - +0.247 / +0.138 / +0.071
     - same

The func hold at typical and fast fell on one path, position table 0's
``write_data[18]`` flop to the SRAM's ``A_DIN[18]``, from +0.163 to
+0.128 ns at typical (its setup rose from +7.547 to +7.594 ns). The path has
no changed cell or net, but the extracted capacitance of its flop's output
net fell from 75.8 to 63.4 fF (typical SPEF of both runs), so the path got
faster. The likeliest cause is that the two MBIST enable nets, which lost
about 660 um each, no longer run beside it. This was not traced wire by wire.

Power reads 93.838 mW (release 1.1: 93.837 mW), cell area 1,243,160 um2
(+20 um2) and wire 4.349 m.

The GDS has the sha256
c0409333acf10f73780122de6a6ea71645cc40bde95e0e70d8e9b5f535cd597a.

Hand-off and release run
------------------------

The first ``make bist-handoff`` stopped in its gate::

   HANDOFF FAIL: build/signoff/juazeiro_bist/report.json records 2 inputs ending in final/juazeiro.odb

The ECO's sign-off records its frozen start's database as well as its own,
and the gate matched inputs by their last two path parts. It now matches the
whole path where sign-off recorded it so, and refuses a GDS and a database
from two folders (seen failing on the ECO's GDS with release 1.1's database).
The second ``make bist-handoff`` wrote 39 files and the manifest (512 MB)
without overrides in about 7 minutes, and read every view back::

   Handoff: GDS and database are the files that sign-off read, verdict OPEN
   Handoff: project checks shift_ir PASS, scan_shift PASS, mbist PASS
   Handoff: the simulated netlist matches sign-off's in all 136997 statements but the pad cells
   Handoff: 39 files, 511.9 MB, match build/juazeiro_bist/handoff/manifest.txt

``signoff run signoff/juazeiro_bist.toml --release -j 6`` on the same build
(beside the hand-off and CI, 50 minutes) read SIGNOFF FAIL: 30 groups pass,
``lock`` and the record check among them (16 of 16 figures equal to
``runs/signoff.csv`` as ``--record`` wrote them), and routing fails on the
same ``top_layer`` item, since a release run allows no open row::

   SIGNOFF FAIL juazeiro_bist (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

Not done
--------

- The ECO ran on a build folder that was a copy of run ``pass9``'s, not from
  an empty build folder in one ``make signoff``; the stages up to the final
  database of release 1.1 were taken as they stood by their content stamps.
- The kit's extra DRC decks, run by hand in deep mode on the ECO's GDS (run
  ``extra-deep-b2``): all six parts 0 markers, LU.c and LU.c1 in about 5
  hours each. They are not sign-off results.
