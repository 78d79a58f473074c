Mutants on the RTL
==================

``signoff run signoff/juazeiro.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic and runs the twelve bench runs against
each.

The first run, at commit 00d93aa, could not start: the ``resets`` run failed
from a random start state. With ``rst_n`` low from time zero, the event
port's output registers only reset at the first edge of their own divided
clock, after ``rst_n`` rises, and the receiver took the random ``evt_valid``
at that edge as a byte. The port's reset synchroniser holds it for two
``evt_clk`` edges, so the receiver now takes no byte at those two edges, as
the interface document states.

The second run caught 24 of 30 (80%, the bar is 85%) and passed the control
draw. Two survivors had a test that could reach them:

- ``event_order.sv``: bit 8 of the time of the sixteenth place stuck at 1. No
  run filled all sixteen places. The ``all_tubes`` case now fires its bursts
  seven frames apart, so two bursts share the reorder window.
- ``ring_ctrl.sv``: the pending status not written at the load edge. The
  ``mbist_regs`` run now holds ``ring_load`` for two cycles and expects the
  frame to read 00 (pending).

The third run, at commit 089fe92, passed: 26 of 30 overall and the control
draw, in 198 s. The remaining survivors are listed here as known gaps of the
bench:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no run catches it
   * - ``clock_mux.sv`` in the group 1 shift select
     - test clock input inverted
     - the bench runs in functional mode only; the scan shift simulation on
       the netlist covers the test clocks
   * - ``delay_line.sv``, group 3 stagger
     - a tap stuck at 1
     - as above
   * - ``sram_1p_256x64.sv``
     - the test-mode gate of the memory enable stuck open
     - as above
   * - ``mbist.sv`` line 63
     - bit 2 of the March element in ``element == 3``
     - element codes above 5 are never reached, so the change is probably
       harmless; the proof did not finish
   * - ``mbist.sv`` line 100
     - the ``SETTLE`` case match inverted
     - needs a check of the enables around ``BIST_EN`` from the pins
   * - ``adc_capture.sv`` line 89
     - a bit of the pair count after a late frame
     - needs a late frame rise at a falling edge in one exact slot
   * - ``shaper_lane.sv`` lines 180, 468, 542
     - valid bits stuck at 1 in the lane pipeline
     - the affected registers are overwritten before they are used in the
       cases run; a core reset in mid-frame with a peak due may reach them

On release 1.2 at commit 601356f (CI run ``ci-601356f``) the draw caught 26
of 30 overall (86.7%) and 15 of 20 in control logic (75.0%). Its survivors
are those above in the lane pipeline (three), the ADC capture, the group 1
shift select's clock mux and the event buffer's test-mode gate, plus the shift
select latch's both-low input stuck at 0 (only a ``scan_en`` change between
shift and capture shows it, which the clock select unit bench and the netlist
shift simulation cover), a lane's sample counter without its asynchronous reset (``CORE_RESET``,
which ``rst_n`` sets, clears it at the next core clock edge), and bit 2
of the March element in ``element == 3`` (``mbist.sv`` line 83), whose codes
above 5 are never reached.

A fault outside the draw, the event port's fill slot kept through ``rst_n``
(``event_port.sv`` line 74's reset assignment removed), passed every run of
release 1.2's bench. The test ``port_rst_n``, in the ``pileup`` run since
commit 6d731a9, applies ``rst_n`` after an odd and after an even number of
events and expects a lone event and then a pair, whole, in order and on time.
With the fault it fails at the odd count: the lone event never leaves the
port, and the pair leaves swapped. CI run ``ci-6d731a9`` drew the same 50
mutants with the same nine survivors as above.
