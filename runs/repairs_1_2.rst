Release 1.2 repairs: RTL, constraints and their tests
=====================================================

Release 1.1.1 had seven faults in its RTL and constraints. Five lost or could
corrupt data or broke a stated rule, and one constraint was weaker than the
interface promises. This record gives each fault's test before and after the
repair. All figures come from runs on commit 93a0650 (this release's RTL) and,
for "before", on the same tests run against the RTL of commit bec7831
(release 1.1.1's frozen RTL with the ECO patch applied by make). The layout of
this RTL is run ``pass11``, which had not finished when this record was
written (``signoff/pending``, row ``layout_1_2``).

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Repair
     - Test
     - Before
     - After
   * - Pile-up set, and lone ends paired, across the wrap of the 32-bit time
     - end state and candidates expire 513 to 1024 cycles after arrival; no
       signed-difference pile-up term
     - ``scripts/coincidence_unit.sh``: wrap cases at W = 29, random traffic
       (three seeds), rst_n with the clock stopped
     - 5 of 5 runs fail (pile-up 1 at 0x800004E8, a tube 1 pair from ends
       2^32 + 5 cycles apart, 639 to 2,099 random errors, an assertion)
     - 5 of 5 pass (6,463 to 7,220 pairs a seed, 0 errors)
   * - A BIST start written with CORE_RESET while the core runs
     - start judged on CORE_RESET before the write too
     - bench ``bist_core_reset`` (100 tries around an event's first byte)
     - SRAM wrapper assertion (event buffer) at 858.9 us
     - pass, 42 events delivered, 58 cleared in the ordering unit, none
       lost or repeated
   * - rst_n during a BIST run drops BIST_EN after an access
     - BIST_EN register without asynchronous reset, cleared at the next edge
     - bench ``bist_rst_n`` (three cuts, then a full run and ``all_tubes``)
     - position table wrapper assertion (cut at march cycle 2462)
     - pass (cuts at march cycles 4692, 1125 and 2697)
   * - Look-back assertions across an rst_n with no clock edge
     - history registers cleared by rst_n in every such assertion
     - bench ``scan_rst_n``
     - ``shaper_lane.sv:739`` assertion, at two and four lanes
     - pass at two and four lanes
   * - SAMPLE_COUNT adds a frame in two halves at four lanes
     - every lane counts at the frame's first step
     - bench ``sample_count`` at four lanes (``scripts/bench_lanes.sh``)
     - 10 errors, such as 2264, not a multiple of 16
     - pass; at two lanes it passes before and after
   * - scan_en change in its window makes extra or short clock pulses
     - latched shift selects, open only while both mux inputs are low
     - ``scripts/clock_select_unit.sh``, 82 changes at each corner's stagger
     - faults at all three corners (0.25 ns low and 1.05 ns high pulses at
       fast, 19.3 ns pulses at typical)
     - 0 faults at slow, typical and fast
   * - (the same)
     - (the same)
     - ``scan_shift`` on the stitched placement's netlist: 42 scan_en changes,
       pulses counted at the five clock muxes
     - 90 faults on release 1.1.1's RTL (group 3 and the event clock rose
       twice in a period, with 1 to 1.5 ns pulses)
     - 0 faults; 8 chains of 1,238 flops shift out, 189 SRAM pins held
   * - ring_dout checked at 60 ns, promised at 40 ns
     - output delay 60 ns
     - sign-off slack on the layout (not yet run)
     - not applicable
     - estimate on the stitched placement, ideal clocks, slow: arrival
       5.205 ns, slack +34.5 ns

Each bench test also passes in the whole bench. ``signoff run --only
lock,design,bench,coverage,mutants`` on this release's RTL with the new
tests: 18 of 18 bench items (26.8 s of simulation), lines 99.6% and branches
98.4%, mutants 90.0% overall and 75.0% in control logic. One survivor is new:
the shift select latch's both-low input stuck at 0 (mutant 25), which only a
scan_en change between shift and capture shows. The clock select unit bench
sees that case, but it is not one of sign-off's benches.

A chip-level version of the wrap test, which forced the timebase counter, was
written and left out, because a sign-off bench may not reach inside the
design. The unit bench stands in for it.

Review
------

A review of the changed units (``doc/design_review.rst``, R3-1 to R3-4) found
that an ``rst_n`` falling 0.3 ns before a core clock edge still let
``BIST_EN`` fall 0.3 ns after the enables, not a cycle. Commit d42169a takes
the asynchronous reset off the BIST march, its enables and ``BIST_EN``: on a
bench of the reset synchroniser and the controller the enables then fall
8.33 ns (one cycle) before ``BIST_EN``, and the chip bench passes 18 of 18.
The review's other findings changed the interface's expiry wording, and one
(the select latch's skew, R3-4) waits for a layout.

CI flow on this RTL
-------------------

Synthesis gives 1.081 mm2 of cells (58% of it sequential). The stitched
placement holds 51.5% of the core (limit 52%), and its eight chains have
1,238 flops each (1,233 on release 1.1: the coincidence unit's 9-bit age
counter and 32 old bits, and the BIST controller's two new registers).
``signoff run --early`` on it passes sdc (32 of 32), exceptions (3 of 3) and
constrained (26 of 26), with the shift select latches' case analysis matched.

Not done
--------

- The netlist shift simulation changes scan_en between shift and capture with
  the cell models' delays (stagger delay cells 0.4 ns, flop outputs 0.1 ns),
  not with an SDF of the layout at each corner (``signoff/pending``, row
  ``scan_en_netlist``).
- No layout, sign-off run, project check or hand-off of this RTL has ended
  yet (row ``layout_1_2``).
