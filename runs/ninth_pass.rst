Ninth full pass (pass9): release 1.1
=====================================

``make signoff SIGNOFF_FLAGS=--record`` at 6 threads in a git worktree with
an empty build folder. The run started at 06:46 on 2026-12-28 from commit
8b26b16 (the clock gate buffer put in after the tree, as trial ``tree8``) and
reached its fill step; the end of that session stopped it there, after the
final database and the unfilled GDS. In the next session the worktree was
moved to commit 230205b, which changes only the README, this record and
``signoff/pending`` (no stage input), and the same command ran again in the
same build folder. The stages' content stamps found every stage up to the
final database unchanged; it reran the stream, fill and picture steps, the
sign-off run and the project checks. So release 1.1 comes from one build
folder that started empty, in two sittings, not from one uninterrupted run:
at 6 threads the whole pass takes about 10 hours with sign-off and checks,
longer than a working session. The RTL stays frozen at 455ee88.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes at 6 threads
   * - synthesis to scan stitching
     - 7
   * - clock trees and their single-corner reports
     - 34
   * - global route and its reports
     - 34
   * - detailed route and its reports
     - 84
   * - timing ECO and its fresh reports
     - 247
   * - final database, stream, fill and picture
     - 61 (fill 60)
   * - sign-off (``signoff run --record``, -j 6)
     - 58
   * - project checks (``make checks``)
     - 71 (clock slew 55)

Synthesis and the stitched placement have the checksums of ``pass7``
(netlist 61f58df8, stitched placement 25e54e3e); the tree stage and global
route have those of trial ``tree8`` (fc190169, da574466), so ``tree8``'s
figures stand for them: tree stage setup -0.129 / hold +0.107 ns at slow in
func; global route -0.015 / +0.099 ns at slow, 0 clock pins over 0.15 ns on
its estimate (worst 0.143 ns) (``runs/seventh_pass.rst``).

Detailed route, single-corner readings on the extracted wires: func slow
setup -0.774 ns, hold -0.100 ns; func fast hold -0.013 ns. The worst setup
path is the clock gate enable path from ``u_core.cfg[25]`` to the peak gate
of lane 1 channel 5: the enable logic stands about 1 mm from the gate, and
its last net, driven by a nor2_1, carries 0.238 pF with a 3.0 ns transition.
The route stage's electrical report lists no slew or load limit on it, so
the flow's design repair leaves it, and the ECO mends it.

ECO: core group latencies 2.432 / 2.429 / 2.426 / 2.400 ns at slow, no group
delay buffer; 587 cells changed and the whole design routed again; before
final round 1 func slow -0.560 / -0.042 ns; before final round 2 -0.111 /
+0.063 ns. Its fresh reports after the last round:

.. code-block:: text

   Slack of the ECO's database, extracted afresh
     scene            setup_ns     tns_ns    hold_ns hold_tns_ns
     func_slow           0.170      0.000      0.063      0.000
     shift_slow         13.021      0.000      0.216      0.000
     capture_slow        5.971      0.000      0.216      0.000
     func_fast           2.470      0.000      0.054      0.000
     shift_fast         17.403      0.000      0.050      0.000
     capture_fast       10.769      0.000      0.050      0.000

Router 0 violations, 0 antenna violations; 1,951 hold cells, 2.60% of the
standard cell area.

Sign-off
--------

``signoff run signoff/juazeiro.toml --record`` (in ``make signoff``) read
SIGNOFF OPEN: 28 groups pass, ``lock`` among them (the worktree stands beside
the locked copy), and only ``routing`` is open, on its ``tool:`` row
(``top_layer`` counts the 41 signal ports' bond pad pins on TopMetal2, tried
again on this run with signoff 1.6d: the same 41 nets). ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` are not applicable.
``--record`` wrote the 14 figures to ``runs/signoff.csv``.

Worst slack by mode and corner, sign-off's timing reports, against the
release 1.0.1 layout (its rebuild ``runR``, bit for bit ``pass6``;
``signoff run --only slack`` with signoff 1.6d, which read the recorded
+0.257 / +0.036 ns again):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup, 1.0.1 / 1.1 (ns)
     - hold, 1.0.1 / 1.1 (ns)
   * - func, slow
     - +0.257 / +0.345
     - +0.036 / +0.094
   * - func, typical
     - +2.012 / +2.118
     - +0.134 / +0.146
   * - func, fast
     - +2.391 / +2.473
     - +0.074 / +0.075
   * - shift, slow
     - +12.002 / +13.103
     - +0.277 / +0.247
   * - shift, typical
     - +15.254 / +15.863
     - +0.156 / +0.138
   * - shift, fast
     - +17.071 / +17.439
     - +0.077 / +0.071
   * - capture, slow
     - +6.454 / +5.997
     - +0.277 / +0.247
   * - capture, typical
     - +9.483 / +9.175
     - +0.155 / +0.138
   * - capture, fast
     - +11.007 / +10.788
     - +0.074 / +0.071

The thinnest hold at slow rose from +0.036 to +0.094 ns (func); hold at slow
in shift and capture fell from +0.277 to +0.247 ns, and the chip's worst hold
is now +0.071 ns at fast in shift and capture (1.0.1: +0.036 ns at slow).
Other figures: the event outputs hold by +0.361 ns at fast (1.0.1:
+0.457 ns); the test clock's port skew in capture at slow is 1.395 ns
against the bar of 1.5 ns (1.0.1: 1.037 ns); IR drop VDD 1.26%, VSS 1.31%
(15.7 mV) at 93.84 mW; lines 99.6% and branches 98.0% covered; mutants 90%
and 75%; DRC 0 markers on the main decks; LVS 27 of 27 items.

Project checks (``make checks``, 10 of 11 pass):

.. code-block:: text

   hold_area         2.60%                                            PASS
   floorplan_placed  utilisation 51.3%, chains 0.0% apart             PASS
   floorplan_final   utilisation 55.8% (not judged), chains 0.0% apart PASS
   offset_registers  19 listed registers match the chains report      PASS
   tm2_spacing       0 places too close                               PASS
   clock_slew        worst 0.136 ns (capture slow) against 0.15 ns,
                     clock pad nets 0.182 ns (func slow) against 0.195 PASS
   stagger           slow 3.03/2.93/3.19, typ 1.91/1.85/2.02,
                     fast 1.31/1.27/1.39 ns                           PASS
   shift_ir          VDD 0.38%, VSS 0.52%                             PASS
   reset_x           0 unknown of 3000 samples                        PASS
   scan_shift        8 of 8 chains, 26 of 189 SRAM enable and clock
                     pins not held                                    FAIL
   mbist             DONE=1 FAIL=0 RESULT=0x0000                      PASS

``clock_slew`` passes for the first time: 0 pins over 0.15 ns in func,
shift and capture at slow, typical and fast (worst 0.136, 0.109 and
0.096 ns), and every clock pad net under 0.195 ns. ``scan_shift`` fails as on
release 1.0.1, on the SRAMs' BIST write and read enables, which the wrappers'
frozen RTL leaves free in shift (``signoff/pending``); all eight chains shift
out after exactly their length.

Plain ``make handoff`` refused the layout:

.. code-block:: text

   Handoff: GDS and database are the files that sign-off read, verdict OPEN
   Handoff: project checks shift_ir PASS, scan_shift FAIL, mbist PASS
   Handoff: the simulated netlist matches sign-off's in all 136993 statements but the pad cells
   HANDOFF FAIL: project checks failed: scan_shift (HANDOFF_IGNORE_VERDICT=1 builds the views anyway, for trials only)

No hand-off was written for release 1.1, and no override was used.

The final GDS has the sha256
1e4353cf927810e4dd4a3c71487870590a38ee7e4a099a51caae485ff64edbe7.

Before and after
----------------

Clock slew by pin class, slow corner, on the extracted wires: a trial reader
of the clock slew check's own pin set, split by class, with the check's own
extracted parasitics. Its totals equal the check's on both layouts (release
1.1, func: 16,262 clock pins and 6 clock pad net pins). Pins / over / worst.

.. list-table::
   :header-rows: 1

   * - Pin class (slow)
     - func, 1.0.1
     - func, 1.1
     - shift and capture, 1.0.1
     - shift and capture, 1.1
   * - clock pad net (pad output, first buffer input; limit 0.195 ns)
     - 6 / 2 / 0.261
     - 6 / 0 / 0.182
     - 2 / 1 / 0.205
     - 2 / 0 / 0.180
   * - tree cell input (buffer, gate, mux)
     - 3,463 / 11 / 0.227
     - 3,175 / 0 / 0.136
     - 3,477 / 16 / 0.227
     - 3,200 / 0 / 0.136
   * - tree buffer output
     - 3,380 / 0 / 0.121
     - 3,092 / 0 / 0.116
     - 3,385 / 1 / 0.165
     - 3,108 / 0 / 0.116
   * - clock gate output
     - 79 / 0 / 0.148
     - 79 / 0 / 0.062
     - 79 / 0 / 0.148
     - 79 / 0 / 0.062
   * - clock mux output
     - 8 / 0 / 0.101
     - 8 / 0 / 0.108
     - 11 / 0 / 0.101
     - 11 / 0 / 0.108
   * - register clock pin
     - 9,870 / 0 / 0.124
     - 9,866 / 0 / 0.093
     - 9,870 / 0 / 0.124
     - 9,871 / 0 / 0.093
   * - SRAM clock pin
     - 42 / 0 / 0.064
     - 42 / 0 / 0.087
     - 42 / 0 / 0.064
     - 42 / 0 / 0.087

The core clock's insertion delay at slow in func by part, read on each final
database with the flow's extraction of its wires (the mean clock network
delay at 41 flops of each group, split at one flop of each group into the
parts ahead of its mux; the group tree is the mean less those parts).
Groups 0 / 1 / 2 / 3, ns:

.. list-table::
   :header-rows: 1

   * - Part
     - release 1.0.1 (``runR``)
     - release 1.1 (``pass9``)
   * - input pad
     - 0.163
     - 0.104
   * - pad buffers and root, to the group muxes
     - 1.059 / 1.059 / 1.079 / 1.222
     - 0.360
   * - group balance buffers
     - 0.436 / 0.298 / 0.235 / 0
     - 0.197 / 0.398 / 0.368 / 0.102
   * - group mux
     - 0.182 / 0.183 / 0.173 / 0.193
     - 0.180 / 0.184 / 0.181 / 0.179
   * - group tree, to the register
     - 1.325 / 1.397 / 1.478 / 1.511
     - 1.584 / 1.369 / 1.412 / 1.679
   * - insertion delay (mean)
     - 3.165 / 3.100 / 3.128 / 3.089
     - 2.425 / 2.415 / 2.425 / 2.424

The insertion delay fell by 0.67 to 0.74 ns, from 37 to 38% of the period to
29%. The root between the pad buffer and the muxes lost 0.7 to 0.86 ns; the
group trees of groups 0 and 3 took 0.17 to 0.26 ns of it back, since they
start in the north, and the balance buffers still add 0.1 to 0.4 ns ahead of
the muxes, because the group trees differ by up to 0.31 ns.

Clock buffers and power, sign-off's power group (workload at typical in func,
activity without cell delays, so glitch power is left out), summed by class
from its per-instance listing:

.. list-table::
   :header-rows: 1

   * - Class
     - release 1.0.1 (``runR``)
     - release 1.1 (``pass9``)
   * - clock buffers (tree, clock net buffers, splits, balance, pad and gate buffers)
     - 2,841 cells, 45.17 mW (47%)
     - 2,544 cells, 42.47 mW (45%)
   * - flops and latches
     - 36.10 mW
     - 36.10 mW
   * - pads
     - 11.46 mW
     - 11.46 mW
   * - clock gates, muxes and delay lines
     - 0.29 mW
     - 0.26 mW
   * - SRAMs
     - 0.22 mW
     - 0.22 mW
   * - rest of the logic and repair buffers
     - 3.22 mW
     - 3.34 mW
   * - chip
     - 96.45 mW
     - 93.84 mW

Other figures, 1.0.1 / 1.1: wire length 4.504 / 4.349 m; cell area 1.258 /
1.243 mm2; hold cells 2.37 / 2.60% of cell area; chains 1,229 to 1,237 /
1,233 flops each; shift IR drop VDD 0.32 / 0.38%, VSS 0.33 / 0.52%; stagger
at typical 2.00/2.00/2.04 / 1.91/1.85/2.02 ns.

Release run
-----------

``signoff run signoff/juazeiro.toml --release`` on the same build (at 4
cores, beside the project checks, 69 minutes) read SIGNOFF FAIL: 29
groups pass, ``lock`` and the record check among them (16 of 16 figures equal
to ``runs/signoff.csv`` as ``--record`` wrote it), and routing fails on the
same ``top_layer`` item, since a release run allows no open row.

Extra DRC, n-well part
----------------------

Sign-off runs each part of the kit's extra rule deck flat on one core, and the
part of 179 rules that starts with the n-well rules never ended there (5, 7
and 7.5 hours on three attempts). That part's rule file, as sign-off wrote
it for run ``nwell-r101c``, was run by hand with KLayout in deep
(hierarchical) mode on 4 threads, on the same checked GDS of release 1.0.1
(run ``nwell-deep-r101``): it ended in 95 minutes with 0 markers on all 179
rules. On release 1.1's checked GDS (from this pass's sign-off drc group),
the same way (run ``extra-deep-p9``), the n-well part ended in 100 minutes
with 0 markers on all 179 rules, the 88-rule part from M1.c in 18 minutes with
0 markers, and LU.a, LU.d and LU.d1 in 62, 53 and 44 minutes with 0 markers.
The part with LU.c and LU.c1 had not ended after 3 hours 30 minutes on 2
threads, when the session closed. Each part ran as
(N the part, T the threads; the rule files are those that sign-off's drc group
writes with ``extra_rules = true``, and ``checked.gds`` is the GDS that it
checks):

.. code-block:: text

   klayout -b -r extraN.drc -rd input=checked.gds -rd report=extraN.lyrdb \
     -rd top_cell=juazeiro_chip -rd topcell=juazeiro_chip -rd thr=T -rd threads=T \
     -rd run_mode=deep -rd log=extraN.rules.log -rd no_recommended=false

These runs stand in for sign-off,
which left the extra decks out (``decks.extra_rules = false``); they are not
sign-off results.

Open
----

- ``scan_shift`` fails on the SRAMs' BIST write and read enables (RTL fix,
  RTL frozen), so ``make handoff`` refuses the layout.
- The cfg[25] enable net into the lane peak gates (3.0 ns transition after
  detailed route) costs the ECO its longest repair; no fix was tried. Read
  after the run on the stage databases: on the stitched placement the peak
  gate of lane 1 channel 5 stands beside its enable logic, at (1076.2,
  1319.2) um against the nor2_1 at (1078.6, 1323.0); after the tree stage
  (its tree database, its output and the global route database alike) the gate stands at (1804.8,
  1062.2), about 990 um away, while the enable logic stays. The tree stage
  moves the gate towards its flops and leaves its enable net at 1 mm from a
  size-1 driver (setup -0.12 ns at slow on the tree stage's estimate). A replay of
  the tree stage's script on the stitched placement up to the tree builder
  (a trial after the run, read-only on the build) found the gate in place
  after the scan enable repair, the legalisation and the gathering of the
  group muxes, and at (1802.6, 1067.6) right after ``clock_tree_synthesis``:
  the tree builder itself moves the clock gates towards their sinks, without
  a message. Of the 79 clock gates, 63 stand over 100 um and 10 over 500 um
  from their placed spot after the tree stage (up to 1,410 um, the time gate
  of lane 1; the peak gates of lane 1 about 1 mm). A next pass can put each gate's enable logic, or a
  buffer on its enable net, beside the gate after the tree is built.
- The whole pass does not fit in one working session at 6 threads.
