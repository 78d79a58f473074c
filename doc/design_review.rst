Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. A second reading of the plan raised four
more cases (R2-1 to R2-4). Each row gives the failing case, its severity, the
fix that the design carries, and the test or run that covers it. Bench runs
are named by their ``+test=`` argument (see the testbench in ``tb/``).

Every bench run named below passes in two groups of the sign-off runs of
``pass2`` to ``pass6``. The bench group runs it on the RTL (18 of 18 items
on ``pass6``). The gatesim group runs it on the synthesised and on the final
netlist, each from three random start states and from all ones (24 of 24
items on each of these runs). Where a row's test or run is still missing, the row says
so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - All eight tubes peak in one frame. With both ends of a tube in one lane,
       pairs close in bursts and the last event reaches ordering after 28
       cycles, over the 27-cycle bound.
     - high
     - Channel c goes to lane c mod ``LANES``, so both ends of a tube are
       shaped in the same cycle. At four lanes, lanes 2 and 3 start four
       cycles after lanes 0 and 1. Either way at most one pair closes a
       cycle.
     - Bench run ``all_tubes`` at two lanes, the chosen value. Latency
       assertions in ``coincidence`` and ``position_pipe`` on every event.
       Run ``bench-lanes4``: sign-off's bench group on a scratch copy with
       ``LANES`` = 4, 18 of 18 items and 100.04 MS/s a channel. Missing: the
       four-lane chip was never synthesised or laid out, so no gate-level or
       layout run covers four lanes.
   * - DR-2
     - A second same-end peak inside the window after a paired event. Flagging
       the earlier event would hold it about 99 cycles, over the bound.
     - high
     - Pile-up is decided when the pair closes, from peaks already seen. A
       later same-end peak starts a new candidate that carries the flag.
     - Bench run ``pileup`` (second peak just inside and just outside the
       window, before and after the pair, on each end).
   * - DR-3
     - An ADC or core reset in mid-transfer flips the frame toggle, so the core
       takes a cleared, torn or repeated frame and eight false events follow.
       The ring request toggle can run a write twice.
     - high
     - While either side is in reset, and for 16 core cycles after, the
       receiver copies the synchronised toggle and takes nothing. Short frames
       are dropped, so a word is held for 8 ``adc_clk`` cycles.
     - Bench run ``crossings`` (resets in each cycle of the ADC and ring
       transfers, a one-slot ``adc_frame`` glitch, 16 samples a real frame).
   * - DR-4
     - A core reset after three bytes of an event leaves the receiver
       misaligned until a board reset.
     - medium
     - The event buffer and the port follow ``rst_n`` alone. The core reset
       clears only the pipeline up to the buffer.
     - Bench run ``resets`` (core reset at each of the 8 byte positions of an
       event and while ``evt_ready`` is low, byte count a multiple of 8).
   * - DR-5
     - ``K`` or ``L`` of 128 makes the write and the read of a delay line meet
       on one address, which the two-port macro does not resolve.
     - medium
     - ``K`` and ``L`` run from 1 to 127, and 0 is refused. The wrapper asserts
       that the ports never meet on one address.
     - Wrapper assertion in every run. Bench runs ``kl_max`` and ``kl_min``.
       Refusal of 0 in ``mbist_regs``.
   * - DR-6
     - After a reset the lane reads unwritten delay-line words, and the
       accumulators keep a constant error or ramp.
     - high
     - Warm-up: until ``K`` and ``L`` samples are written the lane uses the
       current sample for the delayed one and 0 for the delayed difference,
       with baseline and detection off.
     - Bench run ``resets`` (core reset in mid-pulse), which starts the RTL
       from random register values. Its gate-level runs from three random
       starts and from all ones passed on the synthesised and final netlists
       of runs ``pass2`` to ``pass6``.
   * - DR-7
     - ``ts_sync`` clears the timestamp between the two ends of a pair, and
       events in flight come out of order.
     - high
     - Pairing, pile-up and ordering use a free-running internal time.
       ``ts_sync`` only captures an offset, subtracted when an event enters
       the buffer.
     - Bench run ``veto`` (``ts_sync`` at random times during traffic).
   * - DR-8
     - In shift a shifted value fires a domain reset, and the SRAMs see
       toggling enables. An MBIST during traffic breaks the ``BIST_EN`` rule.
     - high
     - In test mode each domain's reset comes from the ``rst_n`` pad. The
       wrappers hold the memory enables low in test modes and stop the macro
       clocks in shift. MBIST starts only in core reset with an idle port.
     - Wrapper assertions in every bench run. Scan shift through all eight
       chains (``make check-scan-shift``), which reads a reset fired by a
       shifted value as wrong bits, and MBIST over the ring
       (``make check-mbist``), both on the final netlists of runs
       ``eco-2300``, ``pass2``, ``pass3``, ``pass4`` and ``pass6``, and MBIST
       on ``pass5`` too. On ``pass5`` the scan shift failed on one chain from
       the simulation's delay model, which was then fixed. The scan shift
       simulation also watches the enable and clock pins of the 13 SRAMs
       through the whole shift (189 pins). It fails when one enable is left
       free (run ``scan-free-enable``). On the release 1.0.1 layout it finds
       that ``A_BIST_WEN`` and ``A_BIST_REN`` of every SRAM follow the MBIST
       scan flops in shift (26 pins, 484 edges each). The wrappers gate
       ``BIST_EN`` and ``BIST_MEN`` with ``test_mode`` but not these two, so
       the RTL misses the plan here. The macro ignores its BIST port while
       ``BIST_EN`` is low, so no chain or memory is disturbed. On release
       1.1 (run ``pass9``) the same 26 pins toggle (506 edges each) while the
       eight chains shift out after exactly their length, MBIST passes, and
       ``make handoff`` refuses the layout for it. The functional ECO of
       release 1.1.1 gates the two enables with ``test_mode`` (patch
       ``eco/bist_enables.patch``, script ``flow/scripts/eco_bist.tcl``). On
       its final netlist (run ``bist2``) all 189 pins are held through all
       eight chains and MBIST passes. The watch covers the shift
       itself, not the entry from functional mode or capture, in a
       simulation without gate delays from one seed. The wrapper assertions
       run only in bench runs, and no bench run toggles ``test_clk``.
   * - DR-9
     - Stagger at the slow corner reaches 9 ns, so shift hold on functional
       paths between groups could not meet functional setup.
     - high
     - The shift constraints cut paths to scan flops' D pins and clock gates'
       enable pins, with a proof on the cell models. Only pads cross groups.
     - Proof of the scan flop and clock gate functions. Sign-off timing in
       shift on runs ``pass2`` and ``pass3`` (setup and hold pass at every
       corner), and the stagger script (``make check-stagger``), which passes
       on ``pass3`` with steps of 1.98, 1.88 and 2.01 ns at typical. On run
       ``eco-2300`` it had failed because timing repair had cut the first
       stagger line to two of its five cells. The flow now keeps repair off
       the delay-line cells. The stagger also sets the skew of the port
       registers at the test clock in shift: their chain ends are listed in
       the sign-off configuration as clocked apart for pin timing (written
       from the build's chains report), and the stagger script holds every
       register to its own group's mean at 1.5 ns (1.23 ns at worst on
       ``pass3``). On ``pass4`` the full sign-off run still named ``pass3``'s
       chain ends and failed; with the list of ``pass4``'s chains the clocks
       group passed in shift. On ``pass5`` (the release run) the clocks group
       passed in every mode, capture at 1.037 ns after a delay cell at the
       ring clock mux's test input (1.504 ns on ``pass4``), and the stagger
       script passed with steps of 2.00, 2.00 and 2.04 ns at typical, widest
       1.34 ns from a group mean.
   * - DR-10
     - 35 pads need 3440 um with the seal ring and bond pads, more than the
       planned 3.3 mm.
     - high
     - The die is 3441 um wide, 3440 um for the pads and 1 um of I/O filler.
     - Floorplan stage and the floorplan and scan check in CI. Sign-off reads
       a die of 3441 x 2300 um on runs ``pass3`` and ``pass4``, and its die
       area goal (at most 7,914,500 um2) passes on ``pass4`` and ``pass5``
       with 7,914,300 um2.
   * - DR-11
     - Event outputs launched on ``core_clk`` leave 0.6 ns of setup while hold
       needs 1.5 ns of delay.
     - high
     - The output registers run on the divided clock and launch on its
       forwarded edge. A planned delay follows each output register.
     - Constraint check before routing (``signoff run --early``). Output
       budgets at slow and fast in the sign-off runs on runs ``eco-2300``,
       ``pass2`` and ``pass3``, after hold repair of the event clock paths at
       each corner alone (``runs/clock_tree_route.rst``,
       ``runs/second_pass.rst``, ``runs/third_pass.rst``,
       ``runs/fourth_pass.rst``). On ``pass3`` the placement stage had removed
       the 27 cells of the delay lines behind the output registers, and
       ``evt_valid`` missed its output hold at every corner (-1.262 ns at
       fast). Placement now keeps them, and the layout adds the same chain of
       four delay cells ahead of every event pad. On ``pass4`` and ``pass5``
       every event output passes setup and hold at slow, typical and fast in
       sign-off (hold +0.457 ns at fast on ``pass5``).
   * - DR-12
     - 0.65 mm2 of cells allows too few scan flops for the design's state.
     - medium
     - The first estimate is 0.8 mm2 of cells. The outline is fixed from the
       measured area at RTL freeze.
     - Trial synthesis counts. Utilisation on the stitched placement at RTL
       freeze, 51.3% (run ``freeze``), which set the die height, and 51.3%
       again on the stitched placements of ``pass3`` to ``pass5``
       (``make checks``).
   * - R2-1
     - The receiver lowers ``evt_ready`` inside an event. Bytes that the port
       still sends are lost to a receiver using a valid-ready rule.
     - high
     - Every ``evt_clk`` edge with ``evt_valid`` high transfers a byte. An
       event is never cut, and at most 10 bytes follow the fall of
       ``evt_ready``.
     - Bench run ``backpressure`` (the 10-byte bound on every fall).
   * - R2-2
     - The event buffer fills. Stalling breaks the latency bound, and
       overwriting loses events silently.
     - medium
     - A new event that finds the buffer or the reorder store full is dropped
       and counted in ``EVENT_DROP``. The pipeline never stalls.
     - Bench run ``backpressure`` (buffer filled with ``evt_ready`` low).
   * - R2-3
     - MBIST started with events in the buffer overwrites them, and the port
       then sends march data as events.
     - high
     - MBIST starts only in core reset with the buffer empty and the port
       idle. Otherwise ``MBIST_REFUSED`` is set.
     - Bench runs ``mbist_regs`` (refused start outside core reset) and
       ``backpressure`` (start refused with a full buffer, nothing changed).
   * - R2-4
     - Veto has no defined instant. A veto raised at an unwanted pulse could
       drop a good neutron from about 10 us earlier.
     - medium
     - Each frame carries a veto bit. ``VETO_DELAY`` selects the frame whose
       bit a peak uses, so a veto at the pulse applies to its shaped peak.
       Coincidence drops vetoed events and counts them.
     - Bench run ``veto`` (delay 0 and the peaking time, one end only).

Review of release 1.2
---------------------

Release 1.2 changes the coincidence unit's state (entries that expire), the
shift select of the stagger groups (a latch on each select) and the BIST
controller's reset. A reviewer who had no part in these changes worked cases
through them with the specification, the interface and the RTL, and
simulated the failing ones. Each row below gives the case and what release
1.2 carries for it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Frames stop for over about 512 core cycles (an ADC reset over the
       ring, ``adc_clk`` stopped) between two ends' peaks of one tube. The
       later peak reaches the unit after the first one's candidate has
       expired, so a pair that the rules give is lost, or kept, depending on
       the phase of the age counter.
     - medium
     - No change to the RTL: a pause in the frames already stops the data.
       The interface now says that the outcome for peaks across a pause is
       free.
     - Missing: no bench run pauses the frames between two ends' peaks.
   * - R3-2
     - A candidate expires one cycle later than an end's last time, while
       the interface gave one range for both.
     - low
     - The interface gives 513 to 1024 cycles for a last time and 514 to
       1025 for a candidate.
     - The reviewer's bench of the unit over all 512 counter phases.
   * - R3-3
     - ``rst_n`` falls just before a core clock edge in a BIST run. The
       enables clear at once and ``BIST_EN`` at that edge, 0.3 ns later, not
       a cycle later.
     - high
     - The march, its enables and ``BIST_EN`` have no asynchronous reset.
       The core reset clears the enables at its first edge and ``BIST_EN``
       at the next.
     - Bench run ``bist_rst_n``; a bench of the reset synchroniser and the
       controller: the enables fall one cycle (8.33 ns) before ``BIST_EN``,
       and nothing changes while the clock is stopped.
   * - R3-4
     - The select latch of a group opens on the NOR of ``test_clk`` and the
       delayed clock. If the NOR sees the delayed clock fall more than about
       0.3 ns before the mux does, a ``scan_en`` change gives short or extra
       pulses. Static timing does not see it, since the latch outputs are
       held by case analysis.
     - medium
     - Measured. The project check ``select_latch`` (``make checks``) reads
       each group's clock arrivals at the NOR and at the mux at slow, typical
       and fast, and fails beyond 0.3 ns in the unsafe direction. The NOR and
       the mux share each clock net.
     - ``select_latch`` on run ``pass12``'s global route: worst margin
       -0.083 ns against -0.3 ns (min against max arrival, group 3, delayed
       clock, rise, slow), pass; with a delay cell put before group 2's NOR
       (a test copy), -0.666 ns, fail. The final layout's figure comes from
       its ``make checks``.
