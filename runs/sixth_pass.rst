Sixth full pass
===============

Run ``pass5`` (release 1.0) ended with two of the project's checks failing:
``clock_slew``, and ``scan_shift``, whose delay model the check had wrong.
After the release the check was fixed, and a comment in the clock tree
stage's script changed with it, so a build of the head of main reruns from
that stage. This pass (run ``pass6``) is one ``make signoff
SIGNOFF_FLAGS=--record`` from commit 4352cb6 in a git worktree with an empty
build folder, at 6 threads (``runG``). It checks that the layout of release
1.0 comes out again from a clean checkout, and runs ``make checks`` with the
fixed shift simulation.

Run ``pass6``
-------------

Every stage came out bit for bit as on ``pass5``: the synthesised netlist,
the stitched placement, the clock tree database and the ECO's database have
the same checksums in both builds, and the ECO's fresh reports read the same
figures (setup +0.114 ns and hold +0.005 ns at slow, hold +0.059 ns at fast;
final rounds of 206 and 31 cells, 340 and 59 nets routed again; router 0
violations).

.. code-block:: text

   runF/juazeiro/synth/juazeiro.v   61f58df82875ebfab00e1836fc4a801d
   runG/juazeiro/synth/juazeiro.v   61f58df82875ebfab00e1836fc4a801d
   runF/juazeiro/cts/juazeiro.odb   b0e8dabf7b006a6d6919a16acc9a6a4b
   runG/juazeiro/cts/juazeiro.odb   b0e8dabf7b006a6d6919a16acc9a6a4b
   runF/juazeiro/eco/juazeiro.odb   7bc68e7a66a76a97717a26aca3a2d55b
   runG/juazeiro/eco/juazeiro.odb   7bc68e7a66a76a97717a26aca3a2d55b
   runF/juazeiro/final/juazeiro.odb ebfc4ba9cdb7c2ccc6e57f0eb7596cd8
   runG/juazeiro/final/juazeiro.odb ebfc4ba9cdb7c2ccc6e57f0eb7596cd8

While the detailed route ran, ``make`` was stopped for 13 minutes (SIGSTOP,
then SIGCONT) so that the ECO trial of the clock net split
(``runs/clock_slew_trial.rst``) could be judged before the ECO stage read its
scripts; the trial was not taken, and the worktree stayed at 4352cb6. The
stage in progress ran on, and no result depends on the pause.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes at 6 threads
   * - synthesis to scan stitching
     - 6
   * - clock trees and their single-corner reports
     - 20
   * - global route
     - 45
   * - detailed route
     - 48
   * - ECO and its fresh reports
     - 85
   * - final database, GDS, fill and picture
     - 25
   * - sign-off
     - 49 (LVS 49, DRC 34, mutants 33, side by side)
   * - project checks
     - 24 (beside the release run)

Sign-off read ``SIGNOFF OPEN``: 27 groups pass, and only ``routing`` is open,
on its ``tool:`` row (``top_layer`` counts the 41 signal ports' bond pad pins
on TopMetal2; tried again on this run with signoff 1.6d). Every figure
equals ``pass5``'s: worst setup +0.257 ns and hold +0.036 ns at slow in func,
hold +0.074 ns at fast, capture port skew 1.037 ns at slow, IR drop 1.34% and
1.38% at 96.45 mW, lines 99.6% and branches 98.0% covered, mutants 90% and
75%. ``--record`` wrote the 14 figures to ``runs/signoff.csv``, which came out
unchanged.

The final GDS has the sha256 26078411c5af...; ``pass5``'s has 33a1625ae851...
Read record by record, the two files differ in the library's date record and
in the 451 structure date records, and in nothing else (23,441,855 records).

Project checks (``make checks``, 10 of 11 pass):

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
   scan_shift        8 of 8 chains                                   PASS
   mbist             DONE=1 FAIL=0 RESULT=0x0000                     PASS

The fixed shift simulation passes on the release netlist:

.. code-block:: text

   scan_shift: chain 0: 1229 flops, 208 bits out after exactly 1229 cycles
   scan_shift: chain 1: 1229 flops, 208 bits out after exactly 1229 cycles
   ...
   PASS scan_shift: 8 of 8 chains (1229 to 1237 flops) shift out after exactly their length

``clock_slew`` reads as on ``pass5``: 19 pins over 0.15 ns at slow in shift
and capture and 15 in func, the worst the core clock pad's output (0.261 ns)
and a leaf buffer input of core group 3 (0.227 ns). The class stays in
``signoff/pending`` after four attempts (``runs/clock_slew_trial.rst``).

Plain ``make handoff`` then accepted the layout (verdict OPEN; shift_ir,
scan_shift and mbist PASS; the simulated netlist matches sign-off's in all
137,388 statements but the pad cells), wrote the views and reports, and read
every one back: 39 files, 512 MB, in about 10 minutes beside the release run
below. Its ``release.txt`` carries no ``NOT A RELEASE`` line.

``signoff run signoff/juazeiro.toml --release`` on the same build (46 minutes,
beside the project checks and the hand-off) read SIGNOFF FAIL: 28 groups
pass, the record check among them (16 of 16 figures equal to
``runs/signoff.csv``), and routing fails on ``top_layer``, since a release
run allows no open row. CI passed on commit 4352cb6 when it landed (788 s),
and ``.ci/run`` on a clean clone with an empty HOME passed on the records
commit c7cb365 in 755 s.

Checks beside the pass
----------------------

These ran by hand during the pass, on ``pass5``'s layout (the same as this
pass's) or on the release commit's RTL:

- The kit's antenna deck on ``pass5``'s GDS: 0 markers (about 45 minutes on
  one core). A stricter copy of the deck that does not count a diode joined
  to the gate only through a higher metal: three nets at cumulative ratios
  of 200.17, 201.14 and 201.20 against 200 (Ant.b, reported again on Metal5,
  TopMetal1 and TopMetal2).
- The chip bench at four lanes: ``LANES`` = 4 in a scratch copy of the
  release commit, ``signoff run --only bench``: 18 of 18 items pass,
  100.04 MS/s, 48 s.
- Sign-off's ``drc`` group with the kit's extra rules, on ``pass5``'s GDS
  (``extra_rules = true`` in a scratch copy of the configuration,
  ``signoff run --only drc -j 4``): the main decks 0 markers as in sign-off;
  of the six parts of the extra deck, LU.a, LU.d, LU.d1, a part of 88
  rules and the part with LU.c and LU.c1 (19,216 s on one core) ended with
  0 markers; the part of 179 rules that starts with NW.a had not ended after
  5 h 5 min, when this record was written.
