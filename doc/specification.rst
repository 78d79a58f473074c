Juazeiro-PSD specification
==========================

Juazeiro-PSD turns the sixteen ADC streams of eight helium-3 tubes into
time-ordered neutron events. Each tube is read at both ends, so tube t gives
channels 2t (end A) and 2t+1 (end B). The chip is built in IHP SG13G2 as one
flat level named ``juazeiro`` with top ``juazeiro_chip``, which holds 65 pads
and the core ``juazeiro_core``. The core runs at 120 MHz (8.333 ns) and holds
13 SRAM macros. What is seen at the pads and in the registers is specified in
the Juazeiro-PSD interface document, which this document does not repeat.

Data flow
---------

Samples enter on the pad-row (south) edge, move up into the shaper lanes,
across to the coincidence and position units, and come back down to the event
port on the same edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - ADC capture
     - ``adc_capture``
     - ``adc_clk``, ``core_clk``
     - 16 DDR deserialisers, framing, one held 192-bit word a frame, toggle
       crossing into the core
   * - Timebase
     - ``timebase``
     - ``core_clk``
     - 32-bit internal time, ``ts_sync`` offset, per-frame veto history
   * - Shaper lane (x2)
     - ``shaper_lane``
     - ``core_clk``
     - trapezoidal shaper, baseline restoration and peak detection for eight
       channels, four delay-line SRAMs
   * - Coincidence
     - ``coincidence``
     - ``core_clk``
     - pairing of tube ends within the window, pile-up flag, veto drop
   * - Position pipeline
     - ``position_pipe``
     - ``core_clk``
     - gain and offset, A+B, radix-4 divider, table interpolation, four
       table SRAMs
   * - Event ordering
     - ``event_order``
     - ``core_clk``
     - 16-place sorted store, release after 224 cycles, offset subtraction
   * - Event port
     - ``event_port``, ``event_buffer``
     - ``core_clk``, ``evt_clk``
     - 256-event FIFO in one SRAM, byte sequencer, output registers on the
       divided clock
   * - Control ring
     - ``ring_ctrl``, ``regs``
     - ``ring_clk``, ``core_clk``
     - 48-bit ring register, toggle crossing, register map and counters
   * - Memory BIST
     - ``mbist``
     - ``core_clk``
     - March C- of all 13 SRAMs through their BIST ports
   * - Clocks and resets
     - ``clock_reset``
     - all
     - test clock muxes, shift stagger, ``evt_clk`` divider, reset
       synchronisers

SRAMs, clock gates, clock muxes, synchronisers and delay cells sit behind the
wrappers ``sram_2p_512x16``, ``sram_1p_512x32``, ``sram_1p_256x64``,
``clock_gate``, ``clock_mux``, ``clock_inverter``, ``sync_2ff``,
``reset_sync`` and ``delay_line``.

Lanes and throughput
~~~~~~~~~~~~~~~~~~~~

The sixteen channels deliver 100 MS/s together, which is 0.833 samples a core
cycle. The design has two shaper lanes. Channel c is shaped in lane c mod 2,
so lane 0 takes the A ends and lane 1 the B ends. Both lanes take their eight
channels on consecutive cycles from the frame's arrival, tube t in slot t, so
both ends of a tube are shaped in the same cycle and at most one pair closes
in any cycle. A lane takes eight samples every 19.2 cycles, one every 2.4
cycles on average.

Each delay line needs one write and one read a sample, which the two-port
SRAM serves in one cycle. A line of a lane is two macros (banks), selected by
the slot's top bit, so the eight SRAMs hold 128 samples for each channel.
``K`` and ``L`` stop at 127, so the write and read addresses of a macro never
meet, and the wrapper asserts it.

The accumulate loops of the shaper are one cycle long: the 8:1 channel select
into a 32-bit Kogge-Stone add and back into the channel's register.
Everything else in the lane is pipelined, because a channel is revisited no
sooner than 16 cycles.

The number of lanes is a parameter (``LANES``, 2 or 4) of the package. Both
values were synthesised with the full design, and the value nearer the
planned 32,000 cells was kept:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells (ties aside)
     - Tie cells
     - Scan flops
     - Cell area (um2)
   * - 4
     - 56,765
     - 14,968
     - 10,465
     - 1,178,126
   * - 2
     - 48,942
     - 14,340
     - 9,837
     - 1,074,074

These counts come from the flow's synthesis before scan stitching (commit
2647b0b of the RTL), with every flop mapped to the scan flop and one tie cell
for each constant pin. Most tie cells hold the scan enables low until the
chains are stitched.

The requirements' 32,000 cells were an estimate made before trial synthesis.
The planned size is now the count measured on run ``pass3`` of the frozen
RTL: 49,019 cells of logic, buffers and ties aside, in the synthesis of the
sign-off size group, which passes with it. That is 1.53 times the estimate,
and the difference is state that the function needs. All 9,864 flops are
scan flops (``sg13g2_sdfrbpq_1``), which take 0.63 mm2, 58% of the
synthesised cell area in the flow's synthesis of the same run. The 16-place
sorted store, the coincidence state of eight tubes and the position pipeline
each hold over 1,100 flops.

Physical design adds cells that no synthesis count holds. The final layout of
``pass3`` has 70,694 standard cells (1.26 mm2) without fill and decoupling
cells. The kit's cell library has no tap cells. The total is the ECO's own
cell report, and the rows were counted by instance name and cell type on the
same final database:

.. list-table::
   :header-rows: 1

   * - Cells on the final layout (run ``pass3``)
     - Count
   * - Synthesised logic, ties aside
     - 49,034
   * - Tie cells left after scan stitching
     - 4,495
   * - Buffers from slew, load, fanout and setup repair
     - 8,222
   * - Clock tree cells, clock net buffers and group delay cells
     - 3,358
   * - Hold cells
     - 2,262
   * - Antenna diodes
     - 3,323
   * - Total
     - 70,694

The flow's synthesis of ``pass3`` gave 49,061 cells without ties, and
sign-off's own synthesis 49,019. Placement removed 27 of the flow's cells,
the delay cells of the event output hold lines, which leaves 49,034. From run
``pass4`` on, placement keeps them.

Latency and ordering
~~~~~~~~~~~~~~~~~~~~

The latency from the later end's peak leaving its lane to the event entering
``event_order`` is at most 27 cycles. The plan's budget was coincidence 3,
hand-over 1, gain and offset 3, sum 1, divider 9, table read 3,
interpolation 2 and hand-over 1, 23 cycles in all. The design takes 21:
coincidence 3, hand-over 1, the position pipeline 16 and hand-over 1. Both
units have a fixed latency and assert it on every event, together with a
check of the sum against 27.

An event reaches ordering late by at most the coincidence window (127
cycles), the detection delay (one frame of at most 20 cycles, a slot offset
of up to 8 and the lane's pipeline of 9) and the 21 cycles above, 185 cycles
in all, or 197 with the plan's larger budgets. The ordering unit releases an
event 224 cycles after its time and holds 16 events. At the port's rate of
one event in 16 cycles no more than 14 are held at once. Faster bursts can
fill the 16 places, and an event that then arrives is dropped and counted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Shaper delay lines (raw and difference)
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 8
     - 402.6 x 219.8
   * - Position tables, two tubes a macro
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - 416.6 x 191.3
   * - Event buffer
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 784.5 x 118.8

The macros take 1.12 mm2. Read data leaves a macro 6.4 ns after its clock at
the slow corner, so every ``DOUT`` pin feeds a flop directly. ``A_DLY`` and
``B_DLY`` are tied to 1. Outside an MBIST run, and in both test modes, the
wrappers hold ``BIST_EN`` and the memory enables at 0, the BIST port's
memory, write and read enables included. In shift they stop the macro clocks
with a clock gate. The memory enables are low for one cycle on each side of
every ``BIST_EN`` change, and the wrappers assert it. The BIST controller's
memory, write and read enables have an asynchronous reset, so ``rst_n`` stops
every BIST access at once, also while the core clock is stopped and whatever
a scan shift left in these flops when ``test_mode`` falls. Its march (phase,
element, address and data) and ``BIST_EN`` have none: the core reset, which
the reset synchroniser holds over at least one core clock edge, clears the
march at its first edge and ``BIST_EN`` at the next, so a reset that cuts a
run, at any time, keeps the enables low for a cycle before ``BIST_EN``
falls. The functional memory enables come from registers that ``rst_n``
clears at once, so no memory is read or written at an edge while ``rst_n``
is low. The controller judges a start on ``CORE_RESET`` as it stood before the
write, because the lanes, the position pipeline and the ordering unit are
still running in the cycle after a write that sets it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Modes
   * - ``core_clk``
     - 8.333 ns
     - pad
     - func
   * - ``adc_clk``
     - 20 ns, both edges
     - pad
     - func
   * - ``ring_clk``
     - 100 ns
     - pad
     - func
   * - ``evt_clk``
     - 16.666 ns
     - ``core_clk`` divided by 2, forwarded on its pad
     - func
   * - ``test_clk``
     - 50 ns
     - pad
     - shift, capture

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock in
every mode. Derates are 5% early and late on cells and nets.

The falling-edge ADC capture flops are clocked by an inverted ``adc_clk``
through its own clock mux, so every flop of the design is a rising-edge flop
in test mode.

The event port's output registers are clocked by the divided clock and launch
on its forwarded edge. The receiver captures on the next edge, which leaves
about 9 ns for setup. Hold needs about 1.6 ns of added delay at the fast
corner with the board's 10 pF on every output. A delay line of three cells
after each output register provides part of it, and the layout adds the same
chain of delay cells ahead of every event pad for the rest (four cells a pad
on run ``pass4``), so the nine outputs keep equal delays to the forwarded
clock.

The event port's sequencer (byte index, slot and sending flag) runs on
``core_clk`` and steps only in the core cycles where ``evt_clk`` falls, so the
output registers see it stable for one core period on each side of every
``evt_clk`` rise. The two-event store is written at any core edge, but never
in the slot that is being sent, and ``evt_data`` has no meaning while
``evt_valid`` is low. The functional constraints therefore check the hold of
the paths from the sequencer and the store into the output registers against
the next core edge after the rise. An assertion in the core checks that the
port's phase register follows the divider, and two in the port check that the
slot being sent stays filled and is not written.

``test_mode`` high replaces every functional clock by ``test_clk``. The flops
fall into four groups, one a floorplan region with a quarter of the flops, and
each group has its own core clock mux. In shift (``scan_en`` high) the clock of group g passes g
delay lines of about 2 ns each at the typical corner. The delays scale with
the corner, to about 3 ns a step at the slow corner and 1.4 ns at the fast
one. In capture the delay lines are bypassed and the groups are aligned.
The mux that picks the delayed or the direct clock of groups 1 to 3 takes its
select from a latch that is open only while both of its inputs are low, so a
change of ``scan_en`` anywhere in its window between shift and capture (20 to
30 ns after the edge) reaches the mux only between pulses and never cuts a
pulse short or adds one. The shift and capture constraints hold the latch
outputs by case analysis, as they hold ``scan_en``.

The groups are the four vertical slices of the core, west to east, that hold
a quarter of the flops each. The RTL gives each unit a first group, and after
global placement the flow moves every core-clock flop, with the clock gate
that feeds it, onto the clock mux of the slice in which it was placed. In
functional mode the four muxes pass the same ``core_clk``, so the move
changes no function. The ADC capture flops and the ring register have their
own clock muxes in group 0, beside the ADC and ring pads on the west side.
The event port's output registers are in group 3, beside the event pads.

At the slow corner the stagger from group 0 to group 3 is about 9 ns, more
than a core period, so a functional path between groups could not meet both
shift hold and functional setup. The shift constraints therefore cut paths to
the D pins of scan flops and to the enable pins of clock gates. With
``scan_en`` high a scan flop takes its scan input and a clock gate is held
open, so these paths carry no data in shift. A proof on the cell models backs
the cut. The only timed paths between groups in shift are then the pads.

Clock trees
~~~~~~~~~~~

Each clock input pad drives one buffer (``sg13g2_buf_4``) on the placement row
nearest to its core-side pin, at most 65 um from it, and a ``sg13g2_buf_16``
beside that buffer drives the clock on. Where a macro would stand
flush with the core edge in front of a clock pad's pin, the floorplan sets it
back by a halo and a minimum row width, so that rows lie between the macro and
the pad. That applies to the raw delay-line SRAM of lane 1, bank 0 under the
core clock pad (41.6 um) and to the event buffer beside the test clock pad
(41.3 um).

The four core group muxes stand side by side at the first row past the macro
in front of the core clock pad, on a path toward the centre of their loads
whose north-south run is clear of the macros (in the channel east of that
SRAM). The core clock runs from its pad buffer to them through repeaters, at
most 250 um apart, so the four mux inputs see the same short net. Any point
further on would lengthen the path from the pad to some group's far
registers. The group balance buffers ahead of each mux make up the
differences between the group trees.

The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so a clock wire
can cross a macro from west to east but has to go round it from south to
north. No clock net with more than one load joins loads that it can reach only
round a macro. A tree buffer whose loads lie on both sides of one is cloned on
its own input net beside the far loads. A net that must pass a macro carries a
single repeater.

Each of the 79 clock gates drives one ``sg13g2_buf_4`` beside it, and the
gated tree starts at that buffer. The buffer goes in after the tree is built,
on the gate's output net: put in before, it made the tree builder start each
gated tree at its loads, with a long net from the buffer, and clocked the
gated flops about 0.5 ns later (run ``pass8``). The kit's clock gate (``sg13g2_slgcp_1``)
comes in size 1 only and reaches a transition of 0.16 ns at slow into 23 fF.
The 16 fF input of a tree's ``sg13g2_buf_16`` root and a short wire load it
to 0.13 to 0.15 ns, while the 3.5 fF of the small buffer leaves it near
0.06 ns.

Every clock pin must have a transition of at most 0.15 ns at the slow corner,
except the output of a clock input pad and the input of its first buffer. The
kit's input pad (``sg13g2_IOPadIn``) drives its core-side output with a fall
transition of 0.208 ns at slow into 24 fF, its smallest characterised load,
and 1.68 ns/pF more above it, so it cannot meet 0.15 ns with any load. Those
two pins are held to the pad's own transition at slow into its first buffer
at the pin. The buffer's input (3.5 fF) and 65 um of wire at 0.18 fF/um
(11.9 fF) load it with 15.4 fF, for which the table, extended linearly below
its first load, gives 0.193 ns. The limit for the two pins of each clock pad's
net is therefore 0.195 ns. The project's clock slew check reads every clock pin
at every corner against these two limits.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a synchroniser in
each domain. The core reset and the ADC reset are register bits that clear
their logic synchronously. The event buffer and the event port follow
``rst_n`` alone. The ADC-to-core and ring-to-core crossings are a toggle with
held data. While either side is in reset, and for 16 core cycles after, the
receiver copies the synchronised toggle into its history flop and takes
nothing. In test mode every domain's reset comes straight from the ``rst_n``
pad, so shifting a chain can never fire a reset.

Floorplan
---------

The south edge holds 35 pads at 80 um. With a 70 um seal ring offset and a
70 um bond pad band on each side and 180 um corners, the die is
2 x (70 + 70 + 180) + 35 x 80 = 3440 um wide, and 3441 um with the 1 um
I/O filler between an IOVDD pad and the IOVSS pad that follows it. The core rows start 40 um inside the pad ring
and are 2720.6 um wide. The core height follows from 52% utilisation at RTL freeze,
where utilisation is the area of standard cells (scan included, fill and tap
excluded) plus macros over the core area.

The RTL was frozen at commit 455ee88, the last change to ``rtl/``. On the
stitched placement of that RTL (run ``freeze`` in ``runs/runs.csv``) the
standard cells take 1.056 mm2 and the 13 macros 1.120 mm2. At 52% that needs
4.185 mm2 of core, 1538 um of height over the 2720.6 um wide row area. The
die is 3441 x 2300 um, which gives a core of 2720.6 x 1557.4 um
(4.237 mm2) and 51.3% utilisation. The 19 um above the exact 52% height
keeps the figure under 52% as repair buffers change from one placement to
the next (51.3% to 51.8% were measured on placements of this RTL).

The core coordinates run from its south-west corner.

- South band (y 0 to about 250 um): ADC capture under the ADC pads in the
  west. The event buffer and the event port in the east under the event pads,
  with the buffer's pins facing up to the ordering logic.
- Shaper block (west, about 1750 um wide): four columns, one a lane. The raw
  delay-line SRAMs form the north row in R0 with pins facing down. The
  difference SRAMs form a row at about y = 250 um in MX with pins facing up.
  Lane logic fills the band between the rows. Channels of at least 40 um
  between columns carry the capture buses up, under soft blockages.
- East block (about 1000 um wide): coincidence next to the lanes, the
  position pipeline between two rows of table SRAMs that face each other,
  then ordering above the event buffer. Ring control and MBIST take the free
  area near the west and east pads.

Macros lie on the manufacturing grid, flush with the core edge where they
touch it except in front of a clock pad, with 20 um halos. Signals route on Metal1 to Metal5.

.. figure:: images/juazeiro_placed.png

   Placement stage of run ``pass3`` on the 3441 x 2300 um die: standard
   cells in grey, SRAMs in green, pad ring and bond pads in pink.

The picture is drawn from the placement stage's DEF. You can draw it again
with ``$PYTHON_EXE flow/scripts/placement_picture.py
build/juazeiro/place/juazeiro.def doc/images/juazeiro_placed.png``.

Power grid
----------

The core ring on TopMetal1 and TopMetal2 joins the six VDD and six VSS pads:
one pair on the south edge, three on the north edge and one on each short
edge. TopMetal1 stripes run north-south and TopMetal2 stripes east-west over
the core. Metal5 stripes run east-west over every SRAM and cross its Metal4
supply pins. They continue over the logic at a coarser pitch. Metal1
follow-pins feed the rows.

The south edge has only one supply pair but holds the capture band and the
bottom of the lanes, so the TopMetal2 stripes are denser there and the ring
is widest on that side. TopMetal2 lines wider than 5 um keep 5 um to any
parallel TopMetal2 line that runs beside them for more than 50 um, in the
ring too.

The core draws about 164 mW at the typical corner with 20% activity on the
data inputs and ideal clocks, 143 mW once the clock tree is built, which is
about 137 mA on each rail. TopMetal1 (4 um) and TopMetal2 (5 um) stripes run
at a 75.6 um pitch, with TopMetal2 at 37.8 um in the 250 um south band.
Metal5 stripes are 2 um wide, at 18.9 um over the SRAMs and 75.6 um over the
logic, where each runs along the middle of a row, clear of both rails, so
that every Metal1 rail gets a via stack at least every 75.6 um. A stack of
about 9 ohm at that pitch and at most 11.6 ohm of Metal1 rail between stacks
leave most of the drop in the mesh between the pads. The ring is 10 um wide,
20 um on the south side, and 30 um straps join it to the pads.

The IR limit is 2% of 1.2 V per rail at 1.25 times the power of the
sustained workload. Static drop is linear in current, so the limit is 1.6% at
the workload's own power. The chip is one flat level, so the whole limit
belongs to it. Shift mode is held to 2% per rail with every flop toggling
each 20 MHz shift cycle.

Scan and test
-------------

Every flop is a scan flop (``sg13g2_sdfrbpq_1``). Clock gates are
``sg13g2_slgcp_1`` with the test enable on ``scan_en``. Eight chains are
stitched by location inside their group, two a group, and balanced within
10%. Chain i enters on ``adc_data[i]`` and leaves on ``evt_data[i]`` through
a mux in front of the output pad. No chain crosses a group and no chain ends
on a synchroniser's first stage. The memory BIST runs at ``core_clk`` through
the SRAMs' BIST ports.

Verification
------------

The reference model in ``model/`` computes the interface document's signal
processing bit for bit and writes the expected events of each test case into
``tests/cases/``. The self-checking testbench in ``tb/`` drives the chip at
its pads and compares every event with the model. Its runs are listed in the
design review table with the findings that they cover. The sustained workload
run prints ``FIGURE channel_msps``, the channel samples taken per microsecond,
from the sample counter read over the ring at both ends of its window.
