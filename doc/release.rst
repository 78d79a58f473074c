Releases
========

Release 1.2 is the current release; releases 1.1.1, 1.1 and 1.0.1 follow
it below. Release 1.2 is a new layout of new RTL and constraints. Releases
1.1 and 1.0.1 are layout releases of the RTL frozen at commit 455ee88, and
release 1.1.1 is a functional ECO on release 1.1's layout.

Release 1.2
-----------

Release 1.2 repairs seven faults of release 1.1.1 in the RTL and the
constraints (``runs/repairs_1_2.rst``), and one fault of its own first RTL
(``runs/thirteenth_pass.rst``):

.. list-table::
   :header-rows: 1

   * - Fault
     - Effect
   * - Pile-up and pairing compared 32-bit time differences
     - a peak 2^31 to 2^32 cycles after its end's last peak was flagged as
       piled up, and lone ends 2^32 + d cycles apart paired
   * - A BIST start written with ``CORE_RESET`` while the core ran
     - delay-line accesses next to a ``BIST_EN`` change, and now and then an
       event lost under the march and a false event sent
   * - ``rst_n`` during a BIST run
     - ``BIST_EN`` fell in the cycle after a BIST access
   * - Assertions that looked back across ``rst_n``
     - false assertion failures after an ``rst_n`` with no clock edge
   * - ``SAMPLE_COUNT`` at four lanes
     - a frame added in two halves of 8
   * - The shift select of stagger groups 1 to 3
     - a ``scan_en`` change in its window gave extra or short clock pulses
   * - The ``ring_dout`` output delay
     - 60 ns checked, 40 ns promised
   * - Release 1.2's first RTL: the BIST enables without asynchronous reset
     - leaving test mode with ``rst_n`` low wrote one word of every SRAM

It is laid out from an empty build folder by run ``pass13`` (``make final``
at 12 threads on commit 9a03aa2), and sign-off, the project's checks and the
hand-off ran on that build with the configuration and scripts of the tagged
commit. The RTL, the constraints and the flow scripts that the layout reads
are those of commit 9a03aa2. The tag is ``release-1.2``. The BIST enable
gates of release 1.1.1 are part of the RTL, so the ECO's make file
``flow/bist.mk`` is no longer included and runs at commit 8e8328d.

State
~~~~~

The chip is **not signed off**. Sign-off on run ``pass13`` reads SIGNOFF
OPEN: 28 groups pass, and the only open item is the routing check's
``top_layer`` ``tool:`` row, as on every earlier release. Worst setup is
+0.134 ns (func, slow) and worst hold +0.063 ns (func, slow); ``ring_dout``
leaves 9.357 ns after ``ring_clk`` at slow against 40 ns. The project's
checks pass 12 of 12, and ``make handoff`` wrote the hand-off without
overrides (40 files, 490 MB, every view read back).
The GDS has the sha256
db1df27a397c81d4a91686e32f2f7e61f9a1090ee0a8de5e4c199b2e82f17acf.

Checks not run
~~~~~~~~~~~~~~

The kit's extra DRC decks were not run on release 1.2's GDS, by sign-off or
by hand. Release 1.1.1's GDS passed them by hand (below). The netlist shift
simulation uses the cell models' delays, not an SDF of the layout
(``signoff/pending``, ``scan_en_netlist``).

Known weaknesses
~~~~~~~~~~~~~~~~

- The bench of the tagged commit misses an event port fill slot kept
  through ``rst_n``. The test ``port_rst_n``, added to the ``pileup`` run
  at commit 6d731a9, catches it (``runs/mutants.rst``). It changes no RTL
  and no layout, and it has not run on release 1.2's netlists.
- Sign-off's slack at slow (+0.134 ns) is thinner than release 1.1.1's
  (+0.345 ns); the flow's own extraction read -0.033 ns on the same path
  (``event_data[35]`` into the ordering unit), where a NOR drives a long
  wire.
- The chip bench's test of leaving test mode reaches the fault through a
  BIST run stopped at a fixed edge count; states that only a shift can leave
  are covered by the netlist shift simulation alone.
- The mutant survivors of ``runs/mutants.rst`` stay.

Release 1.1.1
-------------

Release 1.1.1 is release 1.1 with the SRAMs' BIST write and read enables held
at 0 in both test modes. The frozen RTL gates the BIST chip enables of every
SRAM with ``test_mode`` but leaves these two enables to follow their MBIST
flops, which are scan flops, so they toggled in shift and the scan shift check
failed on release 1.1. The change is made as an ECO: the RTL and the flow of
release 1.1 stay as they are, the patch ``eco/bist_enables.patch`` gates the
two enables in the SRAM wrappers of a copy of the RTL, and the script
``flow/scripts/eco_bist.tcl`` puts the two gates into release 1.1's final
database at the roots of the enables' buffer trees, with every other cell
locked. It has its own sign-off configuration, ``signoff/juazeiro_bist.toml``,
with the same limits, a frozen table on release 1.1's database and its own
goals. It is tagged ``release-1.1.1``. Its patch, ECO script and sign-off
configuration are those of commit 34542aa; the commits after it change the
hand-off gate, so that it finds an ECO's files among sign-off's inputs, and
the records. The release run is ``bist2`` (``runs/bist_eco.rst``): ``make
bist-signoff SIGNOFF_FLAGS=--record`` at 6 threads on run ``pass9``'s build
folder.

State
~~~~~

The chip is **not signed off**. Sign-off reads SIGNOFF OPEN: 29 groups pass,
and the only open item is the routing check's ``top_layer`` ``tool:`` row, as
on releases 1.1 and 1.0.1. The frozen group finds ports, clock tree, logic
(but the 13 excepted SRAM instances), placement, pins and outline unchanged
against release 1.1, and the goals hold: 2 cells added, 0 removed, moved or
resized. The project's checks pass 11 of 11, the first release on which they
all pass: the scan shift simulation holds all 189 SRAM enable and clock pins
in shift through all eight chains, and the clock slew check passes as on
release 1.1. ``make bist-handoff`` wrote the hand-off without overrides (39
files, 512 MB, every view read back). ``signoff run
signoff/juazeiro_bist.toml --release`` on the same build reads SIGNOFF FAIL:
30 groups pass, the record check among them, and routing fails on the same
``top_layer`` item, since a release run allows no open row.

The GDS has the sha256
c0409333acf10f73780122de6a6ea71645cc40bde95e0e70d8e9b5f535cd597a.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - Release 1.1 (``pass9``)
     - Release 1.1.1 (``bist2``)
   * - Setup, every mode and corner
     - 0 ns or more
     - +0.345 ns (func, slow)
     - +0.345 ns (func, slow)
   * - Hold, every mode and corner
     - 0 ns or more
     - +0.071 ns (shift and capture, fast); +0.094 ns at slow
     - the same; func at typical +0.128 ns (release 1.1: +0.146 ns)
   * - Scan shift, SRAM pins held in shift
     - every chain shifts its length; SRAM enables and clocks held
     - fails: 26 SRAM BIST enables not held
     - passes: 8 of 8 chains, 189 pins held
   * - Clock pin slew
     - 0.15 ns at slow; 0.195 ns on clock pad nets
     - 0.136 ns, pad nets 0.182 ns
     - the same
   * - Memory BIST on the final netlist
     - done, no failing memory
     - done, result 0
     - done, result 0
   * - Workload power, typical corner
     - none
     - 93.837 mW
     - 93.838 mW
   * - Mutants
     - 85% overall, 70% in control
     - 90%, 75%
     - 86.7%, 75%
   * - DRC (main decks) and LVS
     - no marker, no waiver
     - 0 markers; LVS 27 of 27
     - 0 markers; LVS 27 of 27
   * - Hand-off
     - written without overrides
     - refused
     - written

Checks not run
~~~~~~~~~~~~~~

The kit's extra DRC decks stay outside sign-off. Run by hand with KLayout in
deep mode, with the rule files that sign-off writes, on release 1.1.1's GDS
(3 threads a part, run ``extra-deep-b2``), all six parts ended with 0
markers: the n-well part, the 88-rule part, LU.a, LU.d and LU.d1, and LU.c
and LU.c1 (about 5 hours each). These hand runs stand in for sign-off and are
not sign-off results. The release 1.1.1 build started from run ``pass9``'s
build folder, not from an empty one.

Known weaknesses
~~~~~~~~~~~~~~~~

- The detailed router moved three nets that the ECO did not edit, one of them
  a clock leaf net of core group 3 (128.2 to 130.0 um), while it cleared the
  space round the new gates. The clock slew and clocks checks pass on the
  result.
- The mutants check reads 86.7% against 90% on release 1.1 with the same
  draw: on release 1.1 sign-off set mutant 10 (``mbist.sv`` line 63) aside by
  its rule and redrew a caught one; on the ECO's copy of the RTL it did not,
  and mutant 10 survives, as listed in ``runs/mutants.rst``. Why the rule
  applied to one copy and not to the other was not found.
- The weaknesses of release 1.1 below stay, but for the first.

Release 1.1
-----------

Release 1.1 of Juazeiro-PSD is the full chip in IHP SG13G2 with its clock
trees rebuilt (``doc/specification.rst``, Clock trees): each clock pad drives
one small buffer at its pin, the four core group muxes stand where the core
clock has passed the SRAM in front of its pad, no clock net with more than one
load joins loads that it can reach only round an SRAM, and each clock gate
drives a small buffer put in after the tree. It is commit 230205b (tag
``release-1.1``); the flow is that of commit 8b26b16, and 230205b changes only
records. The release run is run ``pass9`` (``runs/ninth_pass.rst``): ``make
signoff SIGNOFF_FLAGS=--record`` at 6 threads in a git worktree with an empty
build folder. It was started from 8b26b16 and stopped by the end of a session
in its fill step, after the final database; the same command then ran again
from 230205b in the same build folder, and the content stamps took every stage
up to the final database as it stood. ``signoff run --release`` ran on the
same build.

State
~~~~~

The chip is **not signed off**, and **no hand-off was written** for release
1.1. The sign-off run reads SIGNOFF OPEN: 28 groups pass, and the only open
item is the routing check's ``top_layer``, whose reason starts with ``tool:``
(as for release 1.0.1). The project's checks pass 10 of 11: ``clock_slew``
now passes (worst clock pin 0.136 ns at slow against 0.15 ns, clock pad nets
0.182 ns against 0.195 ns), and ``scan_shift`` fails: all eight chains shift
out after exactly their length, but the SRAMs' BIST write and read enables
(26 of the 189 SRAM pins that it watches) follow the MBIST scan flops in
shift. That is a fault of the frozen RTL, which release 1.0.1 has as well;
the check that finds it was added after release 1.0.1. Plain ``make
handoff`` refuses a layout with a failed project check, and it refused this
one; no override was used.

The GDS has the sha256
1e4353cf927810e4dd4a3c71487870590a38ee7e4a099a51caae485ff64edbe7.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - Release 1.0.1 (``pass6``)
     - Release 1.1 (``pass9``)
   * - Setup, every mode, slow, typical and fast, extracted, 5% OCV
     - 0 ns or more
     - +0.257 ns (func, slow)
     - +0.345 ns (func, slow); +2.118 ns at typical, +2.473 ns at fast
   * - Hold, every mode and corner
     - 0 ns or more
     - +0.036 ns (func, slow)
     - +0.071 ns (shift and capture, fast); at slow +0.094 ns (func)
   * - Event outputs (nine, source-synchronous)
     - setup and hold at every corner
     - hold +0.457 ns at fast
     - hold +0.361 ns at fast
   * - Port skew at port registers
     - sign-off's bars
     - pass; test clock in capture 1.037 ns at slow (bar 1.5 ns)
     - pass; test clock in capture 1.395 ns at slow (bar 1.5 ns)
   * - Slew, load and fanout
     - the Liberty limits
     - no pin over
     - no pin over
   * - Clock pin slew (project target)
     - 0.15 ns at slow; 0.195 ns on clock pad nets
     - fails: 0.227 ns, pad nets 0.261 ns
     - passes: 0.136 ns, pad nets 0.182 ns; 0 pins over in any mode or corner
   * - Core clock insertion delay at slow
     - none
     - 3.09 to 3.17 ns
     - 2.42 to 2.43 ns
   * - Static IR drop, functional, at the workload's power
     - 1.6% per rail
     - VDD 1.34%, VSS 1.38%
     - VDD 1.26%, VSS 1.31% (15.7 mV)
   * - Static IR drop, shift, every flop toggling
     - 2% per rail
     - VDD 0.32%, VSS 0.33%
     - VDD 0.38%, VSS 0.52%
   * - Workload power, typical corner
     - none
     - 96.45 mW
     - 93.84 mW (clock buffers 42.47 mW)
   * - Hold buffers
     - under 10% of cell area
     - 2.37%
     - 2.60%
   * - Scan chain balance
     - within 10%
     - 0.7%
     - 0.0% (1,233 flops a chain)
   * - Scan shift through all eight chains, SRAM pins held in shift
     - every chain shifts its length; SRAM enables and clocks held
     - chains pass; 26 SRAM BIST enables not held (found after the release)
     - chains pass; the same 26 SRAM BIST enables not held: fails
   * - Memory BIST on the final netlist
     - done, no failing memory
     - done, result 0
     - done, result 0
   * - DRC (main decks) and LVS
     - no marker, no waiver
     - 0 markers; LVS 27 of 27
     - 0 markers; LVS 27 of 27
   * - Logic cells at synthesis (sign-off's size check)
     - at most 96,000
     - 49,019
     - 49,019 (the same netlist)
   * - Channel throughput, sustained workload
     - at least 99.5 MS/s
     - 100.04 MS/s
     - 100.04 MS/s (bench in the release run)

Release run
~~~~~~~~~~~

``signoff run signoff/juazeiro.toml --release`` on the same build (at 4
cores, beside the project checks, 69 minutes) read SIGNOFF FAIL: 29
groups pass, ``lock`` and the record check among them (16 of 16 figures equal
to ``runs/signoff.csv`` as ``--record`` wrote it), and routing fails on the
same ``top_layer`` item, since a release run allows no open row.

Checks not run
~~~~~~~~~~~~~~

The kit's extra DRC rule decks are left out of sign-off, as for release 1.0.1
(below). Sign-off splits them into six parts and runs each flat on one core;
the part of 179 rules that starts with the n-well rules never ended that way.
Run by hand with KLayout in deep (hierarchical) mode, with the rule files that
sign-off wrote, the n-well part ended with 0 markers on release 1.0.1's GDS
in 95 minutes. On release 1.1's GDS the same way:
the n-well part ended with 0 markers on all 179 rules in 100 minutes (4
threads), the part of 88 rules from M1.c with 0 markers in 18 minutes, and
the latch-up rules LU.a, LU.d and LU.d1 with 0 markers in 62, 53 and 44
minutes (2 and 1 threads; run ``extra-deep-p9``), and LU.c and LU.c1, each
alone on 2 threads, with 0 markers in 5 hours 4 minutes and 5 hours 2 minutes
(run ``extra-lu-p9``). So all six parts of the extra deck end with 0 markers
on release 1.1's GDS.
These hand runs stand in for sign-off and are not sign-off results.

The hand-off's own reports, views and logs were not written, since ``make
handoff`` refused the layout.

Known weaknesses
~~~~~~~~~~~~~~~~

- ``scan_shift``: the SRAM wrappers leave the BIST write and read enables free
  in shift (two gates of RTL; RTL frozen; repaired by the ECO of release
  1.1.1). The macros ignore their BIST port
  while BIST_EN is low, which is held, so no chain or memory is disturbed in
  the simulation; the plan's rule is still broken.
- The worst hold is now +0.071 ns at fast in shift and capture; at slow,
  shift and capture hold fell from +0.277 to +0.247 ns while func rose from
  +0.036 to +0.094 ns.
- The test clock's port skew in capture at slow is 1.395 ns, 0.105 ns under
  sign-off's bar (release 1.0.1: 1.037 ns).
- The tree builder moves the clock gates towards their flops (63 of 79 by
  over 100 um, up to 1.4 mm), away from their enable logic, so enable nets
  such as those of the lane 1 peak gates run about 1 mm from size-1 drivers
  (3.0 ns transition after detailed route); the ECO mends them, at the cost
  of its longest repair (``runs/ninth_pass.rst``).
- The chip is built at two lanes; no layout exists at four lanes.

Release 1.0.1
-------------

Release 1.0.1 of Juazeiro-PSD is the full chip in IHP SG13G2: sixteen
channels of charge-division position processing, a 120 MHz core, 13 SRAM
macros and 65 pads on a die of 3441 x 2300 um with seal ring and fill. It is
commit 4352cb6 (tag ``release-1.0.1``), built by ``make signoff`` from a clean
checkout, which runs every stage to the GDS, the sign-off command and the
project's own checks, and handed over by ``make handoff``. The integration
notes list the files of the hand-off and what you do with each.

The release run is run ``pass6`` (``runs/sixth_pass.rst``): ``make signoff
SIGNOFF_FLAGS=--record`` from commit 4352cb6 at 6 threads in a git worktree
with an empty build folder. ``make handoff`` and ``signoff run --release``
then ran on the same build.

Release 1.0.1 has the layout of release 1.0 (commit d75d341, run ``pass5``).
Every database of the two runs has the same checksum, the sign-off figures
are the same, and the GDS files differ only in their date records. Release
1.0's hand-off was marked NOT A RELEASE, because the project's scan shift
simulation modelled one clock delay cell wrongly and failed a chain. The
check was fixed after release 1.0; on release 1.0.1 it passes, and ``make
handoff`` wrote the hand-off without overrides.

State
~~~~~

The chip is **not signed off**. The sign-off run of the release reads
SIGNOFF OPEN: 27 groups pass, and the only open item is the routing check's
``top_layer``, whose reason starts with ``tool:`` (below).
``signoff run signoff/juazeiro.toml --release`` on the same build reads
SIGNOFF FAIL: 28 groups pass, the record check among them (16 of 16 figures
equal to ``runs/signoff.csv``), and routing fails on the same ``top_layer``
item, since a release run allows no open row; ``lock`` is not applicable in
the worktree (CI compares it).
The project's checks passed 10 of 11: ``clock_slew`` failed (below). The
GDS handed over has the sha256 26078411c5af38920cf041460e7fda876dd8932a2ab52e2609cfdfd34e8bf4bc.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Release 1.0.1 (run ``pass6``)
   * - Setup, every mode, slow and fast, extracted, 5% OCV
     - 0 ns or more
     - +0.257 ns (func, slow); +2.012 ns at typical, +2.391 ns at fast
   * - Hold, every mode, slow and fast
     - 0 ns or more
     - +0.036 ns (func, slow); +0.134 ns at typical, +0.074 ns at fast
   * - Event outputs (nine, source-synchronous)
     - setup and hold at every corner
     - hold +0.457 ns at fast, +3.264 ns at slow
   * - Port skew at port registers
     - sign-off's bars
     - pass; test clock in capture 1.037 ns at slow (bar 1.5 ns)
   * - Slew, load and fanout
     - the Liberty limits
     - no pin over in any mode or corner
   * - Static IR drop, functional, at the workload's power
     - 1.6% per rail (the specification's 2% at 1.25 times that power)
     - VDD 1.34%, VSS 1.38% (16.6 mV)
   * - Static IR drop, shift, every flop toggling
     - 2% per rail
     - VDD 0.32%, VSS 0.33% (81.1 mW)
   * - Workload power, typical corner
     - none
     - 96.45 mW
   * - Hold buffers
     - under 10% of cell area
     - 2.37%
   * - Scan chain balance
     - within 10%
     - 0.7% (1,229 to 1,237 flops a chain)
   * - Scan shift through all eight chains, staggered clocks
     - every chain shifts its length
     - 8 of 8 chains shift out after exactly their length
   * - Memory BIST on the final netlist
     - done, no failing memory
     - done, no failing memory (result 0)
   * - Clock pin slew (project target)
     - 0.15 ns at slow
     - fails: 0.261 ns (19 pins over at slow)
   * - DRC (main decks) and LVS
     - no marker, no waiver
     - 0 markers; LVS 27 of 27 items
   * - Logic cells at synthesis, buffers and ties aside (sign-off's size check)
     - at most 96,000
     - 49,019 (70,359 placed)
   * - Channel throughput, sustained workload
     - at least 99.5 MS/s
     - 100.04 MS/s (bench ``workload`` at the release commit)
   * - Channel throughput at four lanes (the plan's count)
     - the chip bench passes
     - 18 of 18 items, 100.04 MS/s (``LANES`` = 4 in a scratch copy of the
       release commit, ``signoff run --only bench``; not built)

Checks not run
~~~~~~~~~~~~~~

The kit's extra DRC rule decks are left out of sign-off.
``decks.extra_rules = false`` in ``signoff/juazeiro.toml`` leaves them out,
as a release run of the sign-off command does for a design of over 10,000
cells, and the file states the reason: on the second full pass two of them
(the main rules and the latch-up rules, each flat on one core) had not ended
after 3 hours 8 minutes, so a full sign-off run never reached its verdict.
Sign-off prints this note on every run. The DRC of the release therefore
covers the main decks (back end, front end, wells and density) only.

To see how far the extra decks get, sign-off's ``drc`` group was run once
more on the GDS of run ``pass5`` with ``extra_rules = true`` in a scratch copy
of the configuration, at 4 cores (``signoff run --only drc``). It splits the
extra deck into six parts. Five ended with 0 markers: the latch-up rules
LU.a, LU.d and LU.d1, a part of 88 rules (M1.c and on), and the latch-up
rules LU.c and LU.c1, which took 5 h 20 min on one core. The part of 179
rules that starts with the n-well rules (NW.a and on) had not ended after
5 h 5 min, when this note was written, so those rules stay unchecked.

The kit's antenna deck was run by hand with KLayout on the GDS of run
``pass5``, whose layout release 1.0.1 repeats, and found 0 markers. A
stricter copy of the deck, which does not count a diode that only a higher
metal joins to the gate (the form given in ``signoff help closing``, section
on IHP), found three nets at cumulative ratios of 200.2, 201.1 and 201.2
against 200 (Ant.b, at gates near (864, 1317), (2451, 1140) and
(2307, 860) um). The same notes say that a ratio up to 220 may stand there.
Sign-off's own antenna check passes.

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
~~~~~~~~~~~~~~~~

These stand in ``signoff/pending`` or were found on the way, with the figures
of run ``pass6``:

- Clock pin slew (project check ``clock_slew``, target 0.15 ns at slow):
  0.261 ns at slow at the core clock pad's output and 0.227 ns at a leaf
  buffer input of core group 3 (0.201 ns at typical, 0.189 ns at fast);
  19 of 16,866 clock pins over at slow in shift and capture (15 in func). The input pads' own outputs cannot
  meet the target at slow: the kit's Liberty gives ``sg13g2_IOPadIn`` a
  falling transition at ``p2c`` of 0.208 ns at its smallest load point
  (24 fF) and about 0.168 ns extrapolated to no load. The core clock pad
  drives 290 um of wire to its first buffer, since the north SRAM row stands
  flush with the core edge in front of it and the channels between those
  SRAMs hold no rows. The leaf buffer inputs over the target hang on clock
  nets that join loads on both sides of an SRAM (the event buffer, the row of
  position tables). The SRAM blocks Metal1 to Metal4 and Metal5 runs east to
  west, so the wire goes round the macro: 0.196 pF for 333 um of half
  perimeter. Three passes tried (clock net buffering on ``pass3``, a tree
  built to 0.12 ns with new repeater rules on ``pass4``, the pad buffer on
  the nearest row on ``pass5``), and a fourth attempt, twin drivers and
  repeaters on the routed wires, was tried on ``pass5``'s database and not
  taken (6 to 12 pins over, ``runs/clock_slew_trial.rst``). It stays open. A
  fix needs a tree in which no clock net spans an SRAM.
- Hold at slow in the functional mode has 0.036 ns at sign-off (0.005 ns in
  the flow's own reading after the ECO), the thinnest margin of the chip.
- The core clock's insertion delay at slow is about 3.3 ns, 40% of the
  period; the tree root of the four group muxes detours about 800 um
  (0.57 ns at slow on ``pass4``), which the next layout should take out.
- The chip is built at two lanes. The chip bench passes at four lanes on the
  RTL (18 of 18 items), but no layout exists at four lanes.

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
