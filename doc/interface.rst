Juazeiro-PSD interface
======================

Juazeiro-PSD reads eight helium-3 tubes at both ends through sixteen external
ADCs, shapes each channel, pairs the two ends of a tube, computes the position
of the neutron along the tube and sends time-ordered events on an 8-bit port.
The host configures the chip and reads its counters over a daisy-chained
control ring that it shares with the other readout chips on the board.

This document states what you see at the pads and in the registers. It is the
reference for the testbench and for the board.

Tube t is read by channel 2t at end A and channel 2t+1 at end B.

Pads
----

All signal pads are 3.3 V I/O cells of the kit. The event port's outputs are
30 mA cells, ``busy`` and ``ring_dout`` are 16 mA cells, and the board loads
each output with 10 pF. Inputs see a 1 ns transition.

.. list-table::
   :header-rows: 1

   * - Pad
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     - own
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``adc_clk``
     - in
     - own
     - ADC forwarded bit clock, 50 MHz, data on both edges
   * - ``adc_frame``
     - in
     - ``adc_clk``
     - ADC frame, high for the first eight bits of each word
   * - ``adc_data[15:0]``
     - in
     - ``adc_clk``
     - one serial lane per channel; scan inputs 0 to 7 in test mode
   * - ``veto``
     - in
     - async
     - veto level
   * - ``ts_sync``
     - in
     - async
     - timestamp synchronisation, rising edge
   * - ``evt_clk``
     - out
     - ``core_clk`` / 2
     - forwarded event clock, 60 MHz
   * - ``evt_data[7:0]``
     - out
     - ``evt_clk``
     - event bytes; scan outputs 0 to 7 in test mode
   * - ``evt_valid``
     - out
     - ``evt_clk``
     - a byte is on ``evt_data``
   * - ``evt_ready``
     - in
     - async
     - receiver can take a further event
   * - ``busy``
     - out
     - ``core_clk``
     - level, see below
   * - ``ring_clk``
     - in
     - own
     - control ring clock, 10 MHz
   * - ``ring_din``
     - in
     - ``ring_clk``
     - ring data in
   * - ``ring_load``
     - in
     - ``ring_clk``
     - execute the frame in the ring register
   * - ``ring_dout``
     - out
     - ``ring_clk``
     - ring data out, to the next chip
   * - ``test_clk``
     - in
     - own
     - test clock, 20 MHz, used in test mode only
   * - ``test_mode``
     - in
     - static
     - high selects the test clocks and the scan pins
   * - ``scan_en``
     - in
     - ``test_clk``
     - high shifts the scan chains

``core_clk``, ``adc_clk``, ``ring_clk`` and ``test_clk`` are asynchronous to
each other. In functional mode ``test_mode`` and ``scan_en`` must be low.

Pad timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Budget
   * - ``adc_data``, ``adc_frame``
     - both edges of ``adc_clk`` at its pad
     - settles at most 4.5 ns after an edge, holds at least 1.0 ns past the next
   * - ``evt_data``, ``evt_valid``
     - rising edge of ``evt_clk`` at its pad
     - valid at the pad 7.0 ns before the edge, held 1.0 ns after it
   * - ``ring_din``, ``ring_load``
     - rising edge of ``ring_clk``
     - valid at most 40 ns after the edge
   * - ``ring_dout``
     - rising edge of ``ring_clk``
     - valid at most 40 ns after the edge
   * - ``adc_data[7:0]`` (scan in)
     - rising edge of ``test_clk``
     - changes no sooner than 20 ns and settles at most 30 ns after the edge,
       test mode
   * - ``evt_data[7:0]`` (scan out)
     - rising edge of ``test_clk``
     - valid at the pad 10 ns before the next edge, held until the edge, test
       mode
   * - ``evt_clk``
     - ``test_clk`` at its pad
     - in shift, the clock of the event port's stagger group, not strobed; in
       capture, timed like the scan outputs
   * - ``scan_en``
     - rising edge of ``test_clk``
     - changes only between shift and capture, 20 to 30 ns after an edge,
       test mode
   * - ``rst_n``
     - rising edge of ``test_clk``
     - changes only while ``test_clk`` is stopped, at least 20 ns before its
       next rising edge, test mode

In test mode the other inputs (``adc_data[15:8]``, ``adc_frame``,
``ring_din``, ``ring_load``, ``veto``, ``ts_sync`` and ``evt_ready``) are
timed like the scan inputs, and ``evt_valid``, ``busy`` and ``ring_dout``
like the scan outputs. ``core_clk``, ``adc_clk`` and ``ring_clk`` are not
used. The tester drives inputs around the falling edge of ``test_clk`` because
the shift clock of the last group reaches its flops up to 13.2 ns after the
edge at the slow corner (stagger check on run ``pass3``), and an input that
changed sooner would need that much hold delay on the chain heads.

The shift and capture constraints hold ``test_mode`` and ``scan_en``
constant, so static timing does not check the change of ``scan_en``. The
``rst_n`` rule follows from the 20 ns that the constraints allow from the pad
to every flop in test mode.

``veto``, ``ts_sync`` and ``evt_ready`` pass through two-flop synchronisers.
In functional mode they have no timing relation to any clock, and each must
stay at a level for at least 20 ns to be seen.

ADC input
---------

Each ADC lane carries one 16-bit word per sample, most significant bit first,
one bit in each half period of ``adc_clk``. The chip samples ``adc_data`` and
``adc_frame`` at every rising and every falling edge. A word starts at a
rising edge at which ``adc_frame`` is high and at whose preceding falling edge
it was low. ``adc_frame`` is high for bits 15 to 8 and low for bits 7 to 0, so
a word spans eight ``adc_clk`` periods (160 ns) and each channel runs at
6.25 MS/s. The sample is bits 11 to 0 of the word, unsigned. Bits 15 to 12
are ignored.

The sixteen lanes share ``adc_frame``, so the sixteen samples of one word
period form a frame. Realignment follows these rules:

- A word start seen before sixteen bits have been collected drops the word in
  progress and starts a new one. A one-slot glitch on ``adc_frame`` in bits
  15 to 9 or 6 to 1 therefore loses the frame it interrupts. A glitch in bit 8
  or 7 loses nothing, and one in bit 0 (a frame rising one slot early) loses
  the next frame.
- A rise of ``adc_frame`` seen at a falling edge drops the word in progress,
  and nothing is collected until the next word start at a rising edge.

Each complete frame crosses to the core clock and is taken by the core 2 to 4
core cycles after its last bit. The core cycle in which a frame is taken gives
its frame time (see Time). Frames that arrive while the core is in reset, or
within 16 core cycles after a core or ADC reset ends, are not taken and are not
counted.

Signal processing
-----------------

The behaviour below is exact. The reference model in ``model/`` computes it
bit for bit, and the testbench compares the design with it.

Shaper
~~~~~~

Each channel runs a recursive trapezoidal shaper with rise ``K`` and
difference delay ``L`` (registers ``SHAPER_K`` and ``SHAPER_L``, 1 to 127)
and pole-zero factor ``M`` (``SHAPER_M``). For sample ``n`` of a channel, with
``x[n]`` the 12-bit sample and ``n`` counted from 0 after the lane's last
reset:

.. code-block:: text

   vk[n] = x[n]                       if n < K, else x[n-K]
   d[n]  = x[n] - vk[n]               13-bit signed
   dl[n] = 0                          if n < L, else d[n-L]
   e[n]  = d[n] - dl[n]               14-bit signed
   p[n]  = p[n-1] + e[n]              32-bit, wraps
   r[n]  = p[n] + M * e[n]            32-bit, wraps
   s[n]  = s[n-1] + r[n]              32-bit, wraps
   y[n]  = s[n] - b[n]                32-bit, wraps
   a[n]  = clamp(y[n] >>> SHIFT, 0, 65535)

``p`` and ``s`` start at 0. ``>>>`` is an arithmetic shift that rounds toward
minus infinity, and ``SHIFT`` is ``AMP_SHIFT``. The delay lines hold 128
samples a channel, which is why ``K`` and ``L`` stop at 127.

The channel is active once ``n >= K`` and ``n >= L``. Before that, its
baseline ``b`` stays 0 and no peak is detected. A lane counts ``n`` up to 255
and holds it there. The count restarts at every reset of the lane, so a
random or unknown delay line content never reaches the accumulators.

Baseline restoration
~~~~~~~~~~~~~~~~~~~~

While the channel is active and its detector is idle at the start of the
sample, and ``a[n] <= THRESHOLD >> 1``, the baseline follows the output:
``b[n+1] = b[n] + (y[n] >>> 4)``. Otherwise ``b[n+1] = b[n]``.

Peak detection
~~~~~~~~~~~~~~

Each active channel has a detector with three states. ``THRESHOLD`` is the
register of that name. The peak time is the frame time of the sample, and the
peak's veto bit is that of the sample's frame (see Veto).

.. list-table::
   :header-rows: 1

   * - State
     - Condition on ``a[n]``
     - Action
   * - idle
     - ``a[n] > THRESHOLD``
     - armed, peak := ``a[n]`` with its time and veto bit
   * - armed
     - ``a[n] >= peak``
     - peak := ``a[n]`` with its time and veto bit
   * - armed
     - ``a[n] < peak``
     - emit the peak; done if ``a[n] > THRESHOLD``, else idle
   * - done
     - ``a[n] <= THRESHOLD``
     - idle

A peak is therefore the last sample of the first local maximum above the
threshold, and it leaves the lane while the next sample of its channel is
processed.

Coincidence and pile-up
~~~~~~~~~~~~~~~~~~~~~~~

``W`` is ``COINC_WINDOW`` in core cycles (0 to 127). Times are compared by
the real time that has passed between them, so the wrap of the internal time
never makes two peaks close. For each tube the coincidence unit keeps the last
unpaired peak of each end (the candidate) and the time of the last peak of
each end.

When a peak arrives on end E:

1. It is flagged as piled up if end E had an earlier peak and the new time
   less that peak's time is at most ``W``. Its time becomes the last time of
   end E.
2. If both ends of the tube deliver a peak in the same cycle, the two pair
   when their times differ by at most ``W``. Otherwise each replaces the
   candidate of its end.
3. A lone peak pairs with the other end's candidate if their times differ by
   at most ``W``, and that candidate is used up. Otherwise it replaces the
   candidate of its own end.

A pair gives an event with the earlier of the two times, the pile-up flag of
either peak, and the two amplitudes. If either peak's veto bit is set the
event is dropped and counted in ``VETO_COUNT``.

No event waits for its window. A same-end peak that arrives after its pair
has left becomes a new candidate and carries its own pile-up flag. A candidate
stays until it pairs or is replaced, or until it expires.

The last time of an end expires 513 to 1024 core cycles after its peak
reaches the coincidence unit, and a candidate 514 to 1025 cycles after. An
end with an expired last time counts as having had no earlier peak. A peak
reaches the unit at most 37 cycles after its time while frames arrive at
their rate, so an entry expires only once no later peak can pair with it or
be piled up by it, and expiry changes no outcome of the rules above. A peak
that reaches the unit after a pause in the frames (an ADC reset, or
``adc_clk`` stopped) can find the entries of peaks before the pause expired or
not: whether it pairs with them or is piled up by them is then free.

Position
~~~~~~~~

For tube t, with ``GAIN`` and ``OFFSET`` the registers of channels 2t (end A)
and 2t+1 (end B):

.. code-block:: text

   A' = clamp(((amplitude_A * GAIN_A) >> 12) + OFFSET_A, 0, 65535)
   B' = clamp(((amplitude_B * GAIN_B) >> 12) + OFFSET_B, 0, 65535)
   S  = A' + B'                                  17 bits
   Q  = 0 if S = 0, else min(65535, floor(A' * 65536 / S))
   i  = Q[15:8], f = Q[7:0]
   {base, slope} = table entry (t, i)            16 bits each, slope signed
   position = clamp(base + ((slope * f) >>> 8), 0, 65535)
   energy   = S[16:5]

``GAIN`` is unsigned with 12 fractional bits (``0x1000`` is 1.0). ``OFFSET``
is signed. Q is 0 when all charge is at end B.

Time
~~~~

The chip counts core cycles in a free-running 32-bit internal time, which
wraps. Every frame takes the internal time of the cycle in which the core took
it. Pairing, pile-up and ordering use internal times.

A rising edge on ``ts_sync`` stores the internal time of the cycle in which it
is seen, 2 to 3 cycles after the pad, in ``TS_OFFSET``. An event reports its
internal time less the ``TS_OFFSET`` in force in the cycle in which it enters
the event buffer, modulo 2^32. An event whose peak came d cycles before a sync
but that enters the buffer after it therefore reports 2^32 - d.

Veto
~~~~

Each frame carries one veto bit, which is set when the synchronised ``veto``
was high in any core cycle since the previous frame was taken.
``VETO_DELAY`` (0 to 127 frames) selects which frame's bit a sample uses: the
sample of frame F uses the bit of frame F - ``VETO_DELAY``. Set it to the
number of samples between the pulse edge and its shaped peak, so that a veto
raised at the pulse applies to the peak that the pulse produces. The
coincidence unit drops every event with a vetoed end. After ``rst_n``, frames
before the first one taken count as not vetoed.

Ordering
~~~~~~~~

Events leave the position pipeline in the order in which their pairs closed,
which can differ from time order by up to ``W`` plus one frame. The ordering
unit holds up to 16 events sorted by internal time and writes the oldest to
the event buffer once the internal time has passed its time by 224 cycles. An
event that arrives while the 16 places are full is dropped and counted in
``EVENT_DROP``. The latency from the later peak leaving its lane to the
ordering unit is at most 27 cycles, so 224 cycles cover the largest lateness
of 127 + 43 + 27 cycles. Events with equal internal times can leave in any
order.

Event buffer and event port
---------------------------

The event buffer is a FIFO of 256 events. An event that finds it full is
dropped and counted in ``EVENT_DROP``. ``BUFFER_LEVEL`` gives the number of
events in the buffer memory. The port reads up to two events ahead into a
store of its own, which ``BUFFER_LEVEL`` does not count, so up to 258 events
are held while ``evt_ready`` is low. A write and a read of the buffer in the
same cycle cannot both be served by its single-port memory. The write goes
first and the read waits for the first cycle without a write, which the
port's store absorbs.

Each event is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - reported time (internal time less ``TS_OFFSET``)
   * - 31:16
     - position
   * - 15:4
     - energy
   * - 3
     - pile-up
   * - 2:0
     - tube

The port sends each event as eight bytes on ``evt_data``, bits 63 to 56
first. ``evt_clk`` runs at 60 MHz whenever ``rst_n`` is high, and is low while
it is low. The port leaves reset through a synchroniser on its own clock, so
the receiver takes no byte at the first two rising edges of ``evt_clk`` after
``rst_n`` rises. ``evt_data`` and ``evt_valid`` change just after each rising edge
of ``evt_clk`` and the receiver samples them at the next rising edge.
``evt_data`` has no meaning while ``evt_valid`` is low.

Every rising edge of ``evt_clk`` at which ``evt_valid`` is high transfers one
byte, whatever ``evt_ready`` is. The eight bytes of an event go out on eight
consecutive edges and an event is never cut. The port starts an event only
while it sees ``evt_ready`` high. After ``evt_ready`` falls, it starts no
event more than two ``evt_clk`` periods later, so at most 10 bytes follow
the first rising edge of ``evt_clk`` at which ``evt_ready`` is low. The
receiver must be able to take those bytes. While ``evt_ready`` stays high and
the buffer holds events, events follow each other without a gap, which is
7.5 million events per second.

The maximum event rate is that port rate. The sustained workload fires every
tube once in 7 frames, 7.14 million events per second, with all sixteen
channels at 6.25 MS/s.

Control ring
------------

The ring register of each chip holds one 48-bit frame. At each rising edge of
``ring_clk`` at which ``ring_load`` is low, the frame shifts by one bit toward
its most significant end, taking ``ring_din`` at bit 0. ``ring_dout`` is bit
47, so each chip adds 48 bits to the ring. You shift a frame in most
significant bit first. ``ring_clk`` may stop at either level between frames
and while a frame shifts in.

.. list-table::
   :header-rows: 1

   * - Bits
     - Command frame
     - Response frame
   * - 47:46
     - 00 no operation, 01 read, 10 write, 11 no operation
     - 00 pending or none, 01 read done, 10 write done, 11 refused
   * - 45:32
     - register address
     - unchanged
   * - 31:0
     - write data
     - read data, or the write data

The first rising edge with ``ring_load`` high executes the frame. Hold
``ring_load`` high for at least 4 ``ring_clk`` cycles. The response replaces
the frame at the fourth of them, and no bit shifts while ``ring_load`` is
high. A response that comes after ``ring_load`` has fallen is dropped, and the
frame then reads 00 (pending). Then shift the response out while the next frames go in.

A no-operation frame (00 or 11) reads back with code 00. Bits 45:0 of a
response are the frame as shifted in, except the read data of a done read.
This holds for a refused command and for a frame whose response was dropped.

A command is refused, and nothing changes, when its address is not mapped, a
read-only register is written, a table or ``SHAPER_K`` or ``SHAPER_L`` access
comes while ``CONTROL.CORE_RESET`` is 0, or a ``SHAPER_K`` or ``SHAPER_L``
write has 0 in bits 6 to 0. A refused write also sets
``STATUS.WRITE_REFUSED``.

Registers
---------

Registers are 32 bits wide. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - R
     - 0x4A505344
     - chip identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``CORE_RESET``, bit 1 ``ADC_RESET``, bit 2 ``MBIST_START`` (write 1, reads 0)
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``MBIST_BUSY`` (R), 1 ``MBIST_DONE``, 2 ``MBIST_FAIL``, 3 ``MBIST_REFUSED``, 4 ``WRITE_REFUSED``
   * - 0x0003
     - ``SHAPER_K``
     - RW
     - 16
     - bits 6:0, 1 to 127, written only in core reset
   * - 0x0004
     - ``SHAPER_L``
     - RW
     - 32
     - bits 6:0, 1 to 127, written only in core reset
   * - 0x0005
     - ``SHAPER_M``
     - RW
     - 0
     - bits 9:0, pole-zero factor, unsigned
   * - 0x0006
     - ``AMP_SHIFT``
     - RW
     - 0
     - bits 4:0
   * - 0x0007
     - ``THRESHOLD``
     - RW
     - 100
     - bits 15:0
   * - 0x0008
     - ``COINC_WINDOW``
     - RW
     - 29
     - bits 6:0, core cycles
   * - 0x0009
     - ``VETO_DELAY``
     - RW
     - 0
     - bits 6:0, frames
   * - 0x000A
     - ``SAMPLE_COUNT``
     - R
     - 0
     - channel samples taken by the lanes, wraps; a frame's 16 samples are added in one cycle
   * - 0x000B
     - ``SAMPLE_DROP``
     - R
     - 0
     - channel samples lost in the core, saturates
   * - 0x000C
     - ``EVENT_COUNT``
     - R
     - 0
     - events written to the event buffer, wraps
   * - 0x000D
     - ``EVENT_DROP``
     - R
     - 0
     - events dropped in ordering or at a full buffer, saturates
   * - 0x000E
     - ``VETO_COUNT``
     - R
     - 0
     - events dropped by veto, saturates
   * - 0x000F
     - ``BUFFER_LEVEL``
     - R
     - 0
     - bits 8:0, events in the buffer
   * - 0x0010 + c
     - ``GAIN[c]``
     - RW
     - 0x1000
     - bits 15:0, channel c
   * - 0x0020 + c
     - ``OFFSET[c]``
     - RW
     - 0
     - bits 15:0 signed, channel c
   * - 0x0030
     - ``MBIST_RESULT``
     - R
     - 0
     - bit m set when macro m failed (see Memory BIST)
   * - 0x0031
     - ``TS_OFFSET``
     - R
     - 0
     - internal time at the last ``ts_sync``
   * - 0x0032
     - ``TIME``
     - R
     - 0
     - internal time when read
   * - 0x1000 + 256 t + i
     - ``TABLE[t][i]``
     - RW
     - none
     - bits 31:16 base, 15:0 slope, accessed only in core reset

``SHAPER_M``, ``AMP_SHIFT``, ``THRESHOLD``, ``COINC_WINDOW``, ``VETO_DELAY``,
``GAIN`` and ``OFFSET`` may change at any time and apply from the next sample
or pair that uses them. The counters are cleared only by ``rst_n``. A read of
a 32-bit counter returns one consistent value.

Where the core and the ring meet on one register, the outcome is fixed. A
status bit that the core sets in the cycle in which a ring write clears it
stays set. ``MBIST_START`` acts once for each write of 1.

``busy`` is high while ``CORE_RESET`` is 1, while the memory BIST runs, and
while the event buffer holds 192 events or more.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - pad, asserted asynchronously
     - every register of the chip, every domain
     - memory contents
     - 200 ns low
   * - core reset
     - ``CONTROL.CORE_RESET``
     - lanes, coincidence, position pipeline, ordering
     - configuration, counters, event buffer, event port, time
     - 16 core cycles
   * - ADC reset
     - ``CONTROL.ADC_RESET``
     - the capture lanes in the ``adc_clk`` domain
     - everything else
     - 8 ``adc_clk`` cycles

Each domain leaves ``rst_n`` through its own synchroniser, two to three of its
clock cycles after the pad rises. The ring register accepts its first frame at
the third rising edge of ``ring_clk`` after ``rst_n`` rises. The core takes no
frame while the core reset or the ADC reset is set, nor in the 16 core cycles
after either is cleared. A frame that was being transferred when either reset
began is never taken, and never taken twice.

The event buffer and the event port follow ``rst_n`` alone, so no reset but
``rst_n`` cuts an event short. Because the core reset holds the lanes, the
position tables and ``SHAPER_K`` and ``SHAPER_L`` can be written safely while
it is set. At power-up ``CORE_RESET`` is 1, so the core waits for its
configuration.

Any core reset restarts every lane's sample count ``n``, so each channel warms
up again as described under Shaper. A frame that the core took before a core
reset began still adds its 16 samples to ``SAMPLE_COUNT``, but none of it is
processed, so the count moves by whole frames.

Memory BIST
-----------

Writing 1 to ``CONTROL.MBIST_START`` starts a March C- test of all 13 memories
at ``core_clk``. It starts only while ``CORE_RESET`` is 1, and was 1 before
the write, the event buffer is empty and the event port is idle. Otherwise the
test does not start and ``MBIST_REFUSED`` is set; the other ``CONTROL`` bits
of the write take effect. A write that sets ``CORE_RESET`` and
``MBIST_START`` together while ``CORE_RESET`` is 0 therefore resets the core
and refuses the start. Write ``MBIST_START`` again in a later frame. While it
runs ``STATUS.MBIST_BUSY`` and ``busy`` are high.
At the end it sets ``MBIST_DONE``, sets ``MBIST_FAIL`` if any memory failed,
and gives one bit a memory in ``MBIST_RESULT``: bits 0 to 7 the shaper delay
lines (bit 2m the raw line and bit 2m+1 the difference line of bank m, where
banks 0 and 1 belong to lane 0 and banks 2 and 3 to lane 1), bits 8 to 11 the
position tables of tubes 0-1 to 6-7, bit 12 the event buffer. The test takes
5,126 core cycles from the ``CONTROL`` write and leaves every memory word at 0.
It overwrites the position tables, which you must load again. While it runs,
a table access and a ``CONTROL`` write that clears ``CORE_RESET`` are refused
(code 11), and a start is written (code 10) but sets ``MBIST_REFUSED``.
``MBIST_DONE`` and ``MBIST_FAIL`` stay set until written with 1, also when a
new run starts. ``MBIST_RESULT`` is cleared when a run starts. ``rst_n``
stops a run, and the memories then hold no defined contents until the next
full run or table load.

Test mode
---------

With ``test_mode`` high, every clock of the core is replaced by ``test_clk``
and every reset by ``rst_n``, which then acts directly. The eight scan chains
enter on ``adc_data[0]`` to ``adc_data[7]`` and leave on ``evt_data[0]`` to
``evt_data[7]``. ``scan_en`` high shifts them. The flip-flops fall into four
groups whose shift clocks are delayed by 0, 2, 4 and 6 ns at the typical
corner. In capture (``scan_en`` low) the four clocks are aligned. The
memories are idle in both test modes.
