Ninth full pass (pass9), not finished
=====================================

``make signoff SIGNOFF_FLAGS=--record`` from commit 8b26b16 (the clock gate
buffer put in after the tree, as trial ``tree8``) at 6 threads in a git
worktree with an empty build folder, started 06:46 on 2026-12-28. The session
ended before its final stage: no final database, GDS, sign-off run or project
checks, so no release was made. The RTL stays frozen at 455ee88.

What the run showed
-------------------

- Synthesis and the stitched placement have the checksums of ``pass7``
  (netlist 61f58df8, stitched placement 25e54e3e); the tree stage and global
  route have the checksums of trial ``tree8`` (fc190169, da574466), so
  ``tree8``'s figures stand for them: tree stage setup -0.129 / hold +0.107 ns
  at slow in func; global route -0.015 / +0.099 ns at slow, 0 clock pins over
  0.15 ns on its estimate (worst 0.143 ns) (``runs/seventh_pass.rst``).
- Stage times: tree 31 min, global route 32 min, detailed route 80 min, ECO
  243 min (``pass7``: 147 min).
- Detailed route, single-corner readings on the extracted wires: func slow
  setup -0.774 ns, hold -0.100 ns; func fast hold -0.013 ns. The worst setup
  path is the clock gate enable path from ``u_core.cfg[25]`` to the peak gate
  of lane 1 channel 5: its last net, driven by a nor2_1, carries 0.238 pF with
  a 3.0 ns transition.
- ECO: core group latencies 2.432 / 2.429 / 2.426 / 2.400 ns at slow, no group
  delay buffer; 587 cells changed, whole design routed again; before final
  round 1 func slow -0.560 / -0.042 ns; before final round 2 func slow
  -0.111 / +0.063 ns, func fast hold +0.047 ns, shift and capture fast hold
  +0.048 ns; the ECO ended with 0 router violations, 70,163 cells, 1,912 hold
  cells (2.51% of cell area). The ECO log does not print a reading after its
  last round; the final stage had not run when the session ended.

Clock slew by pin class on release 1.0.1 (before)
-------------------------------------------------

A trial reader of the clock slew check's own pin set, split by pin class, on
the extracted wires of ``runR`` (release 1.0.1 rebuilt), slow corner. Its
func totals equal the check's (16,842 pins, 11 over, 0.227 ns; pad nets 2 of
6 over, 0.261 ns). The same table for the new tree needs a final database.

.. list-table::
   :header-rows: 1

   * - Pin class (slow)
     - func: pins / over / worst
     - shift and capture: pins / over / worst
   * - clock pad net (pad output, first buffer input; limit 0.195 ns)
     - 6 / 2 / 0.261 ns
     - 2 / 1 / 0.205 ns
   * - tree cell input (buffer, gate, mux)
     - 3,463 / 11 / 0.227 ns
     - 3,477 / 16 / 0.227 ns
   * - tree buffer output
     - 3,380 / 0 / 0.121 ns
     - 3,385 / 1 / 0.165 ns
   * - clock gate output
     - 79 / 0 / 0.148 ns
     - 79 / 0 / 0.148 ns
   * - clock mux output
     - 8 / 0 / 0.101 ns
     - 11 / 0 / 0.101 ns
   * - register clock pin
     - 9,870 / 0 / 0.124 ns
     - 9,870 / 0 / 0.124 ns
   * - SRAM clock pin
     - 42 / 0 / 0.064 ns
     - 42 / 0 / 0.064 ns

Extra DRC, n-well part
----------------------

Started at the session's first step (06:45) on release 1.0.1's GDS (``runR``),
sign-off's drc group with ``extra_rules = true`` in a scratch copy of the
configuration (run ``nwell-r101c``). Every other part ended with 0 markers on
the extra rules (LU.c and LU.c1 at 13:18, after 6 h 20 min); the n-well part
(``extra0``, flat on one core) had not ended after 7 h 30 min, when the
session's end stopped it. No n-well rule has a result.

Open
----

- The pass must run again from the start next session (about 7 hours at 6
  threads: the ECO alone took 4 hours), then make checks, make handoff and
  ``signoff run --release``. Begin it at the session's first step.
- The cfg[25] enable net into the lane peak gates (3.0 ns transition after
  detailed route) costs the ECO its longest repair; no fix was tried.
- ``make handoff`` will refuse any layout while scan_shift fails (the BIST
  write and read enables, an RTL fix; RTL frozen).
