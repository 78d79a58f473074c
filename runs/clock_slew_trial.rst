Clock net split on the routed wires (trial)
===========================================

Run ``pass5`` left 19 clock pins over the tree's slew target of 0.15 ns at
slow in shift mode and 15 in func, 23 pins in all. Four are the clock pads'
own outputs, which the kit's input pad cannot drive under about 0.17 ns at
slow, and two are the first buffers on the core and test clock pads' nets.
The other 17 are pins of leaf buffers, clock net buffers and the ring test
delay cell. This trial, the fourth attempt at the class after runs
``pass3``, ``pass4`` and ``pass5``, tested whether the ECO could mend those
17 on the extracted wires, where the tree stage could not. It ran on copies
of ``pass5``'s final ECO database, beside run ``pass6``, and changed nothing
in the repository's flow.

Cause
-----

The tree stage and its clock net buffers judge each net on the placement
estimate. The worst net, ``clknet_6_4_0`` of core group 3, has its buf_16
driver at (2619, 573) and six leaf buffers, two of them at y = 399 to 403.
Its half perimeter is 333 um, and the check's extraction gives it 0.196 pF
of wire, about three times the estimate. The leaf buffers at y = 400 lie
south of the event buffer SRAM (x 2296 to 3081, y 432 to 551), and the
driver north of it. The SRAM blocks Metal1 to Metal4, and Metal5 runs east
to west, so a north to south clock wire has to go round the macro's end.
The same holds for ``clock_net_buffer_25_net21962``, whose driver at
y = 1204 feeds five leaf buffers at y = 1454 to 1476 across the row of
position table SRAMs (y 1226 to 1418). Over a wire that long the driver's
own output slew (0.07 ns) grows to over 0.2 ns at the far loads.

Trial
-----

A decision session reads the ECO's slow SPEF in each mode and lists every
clock net with a load over 0.14 or 0.15 ns. In each final ECO round, ahead of
repair, a buffer smaller than a buf_16 is sized up, a net with one load gets
a repeater half way, and a net with several loads gets a twin of its driver
beside it, with the same input, that takes part of the loads. The twin
leaves the latency almost as it was. The cells are made in odb, and the nets
that they touch are routed again with the round. Three ways of choosing the
twin's loads were tried, each with one final round on the ECO database of
``pass5`` at 4 threads (about 35 minutes), and then read by the project's
clock slew check and by fresh ECO reports at slow and at fast.

.. list-table::
   :header-rows: 1

   * - Trial
     - Twin's loads
     - Pins over at slow (func / shift)
     - Worst non-pad pin
     - Setup / hold at slow
     - Hold at fast (func / shift)
   * - ``pass5``
     - none
     - 15 / 19
     - 0.227 ns
     - +0.114 / +0.005 ns
     - +0.059 / +0.052 ns
   * - ``trial6``
     - the half farthest from the driver (target 0.14 ns)
     - 6 / 4
     - 0.215 ns
     - +0.104 / +0.006 ns
     - +0.059 / +0.051 ns
   * - ``trial7``
     - beyond the widest gap along the longer side
     - 12 / 10
     - 0.267 ns
     - +0.104 / +0.006 ns
     - +0.059 / +0.018 ns
   * - ``trial8``
     - the cut with the smallest larger net
     - 11 / 9
     - 0.224 ns
     - +0.104 / +0.005 ns
     - +0.059 / +0.051 ns

Every trial routed with 0 violations. In ``trial6`` the pins over at slow in
func were three clock pad outputs (0.181 to 0.261 ns), the core clock pad's
first buffer (0.196 ns) and two leaf buffers of group 3 (0.215 and
0.212 ns), which lie south of the event buffer SRAM. In ``trial7`` the twin
took just those two leaf buffers and still drove 0.201 pF of wire to them
(281 um of half perimeter), 0.267 ns at the far one. So splitting the loads
does not help where the wire itself runs round a macro.

Result
------

The split was not taken into the flow or into run ``pass6``: in no variant
did the check pass, since the pad outputs stay over the target in any case,
and the leaf buffers behind the event buffer SRAM stayed at 0.21 to 0.27 ns.
A fix at the cause has to come from the tree stage: no clock net should join
loads on both sides of an SRAM, so the leaf buffers south of the event
buffer and north of the position tables need a driver on their own side,
with the wire round the macro carried by one repeater net. The code of the
trial is kept outside the repository; ``signoff/pending`` gives the figures.
