Clock trees rebuilt at their causes
===================================

Release 1.0.1 (run ``pass6``) failed the project's clock slew check at
0.261 ns against 0.15 ns at slow, with 19 pins over in shift and capture and
15 in func. The records name three causes (``runs/clock_slew_trial.rst``):
leaf nets that join loads on both sides of an SRAM, whose wires go round the
macro; the core clock pad's first buffer 290 um inside the core, because the
north SRAM row stands flush in front of the pad; and a wire loop of about
800 um at the root of the four group muxes. This is the fifth attempt at the
class, and the first that changes the tree stage itself. The RTL stays
frozen at 455ee88.

Changes
-------

Floorplan
   A macro that stands flush with the core edge in front of a clock pad's
   core-side pin is set back by a halo and a minimum row width, found by
   query from the clock ports in ``design.json``. That moves the raw SRAM of
   lane 1, bank 0 down by 41.58 um under the core clock pad and the event
   buffer west by 41.28 um beside the test clock pad. The floorplan check
   gains one item a clock pad: a row within 65 um of the pad's pin and, once
   the tree is built, a single buffer there.

Clock pads
   Each clock pad drives one ``sg13g2_buf_4`` on the row nearest to its pin,
   held there (``FIRM``, don't touch) at that size, and a ``sg13g2_buf_16``
   beside it drives the rest.

Core clock root
   The four group muxes are gathered where the core clock has passed the
   macro in front of its pad: (1678.0, 1655.2), at the mouth of the channel
   east of the set-back SRAM. After the tree builder has run, its root tree
   between the pad and the muxes (three buffers) is removed, and the pad
   buffer drives the muxes through two repeaters on a path whose
   north-south run is clear of the macros (433 um).

Nets across a macro
   A clock net with more than one load may not join a load that it can reach
   only round a macro. The test is geometric: some vertical run within the
   net's span must be clear of every SRAM, since the SRAMs block Metal1 to
   Metal4 and Metal5 runs east to west. A tree buffer with such loads is
   cloned on its own input net beside them, or moved to them when all its
   loads lie there. A driver that can't be cloned (a clock mux, a clock gate
   or a buffer on a mux's net) drives a repeater beside it, whose single-load
   net goes round the macro to a buffer beside the far loads. The step runs
   after the tree builder and again after the clock net buffering, up to 12
   rounds, each a tree level higher. The clock net buffering places its
   repeaters on the same clear path, and sizes up a small buffer that drives
   a short but slow net.

Tree builder
   The wire repeaters of the H-tree stand 200 um apart instead of 100 um
   (``CTS_BUFFER_DISTANCE``): a buf_16 carries 250 um within the slew target,
   and the group trees had three levels of such repeaters.

Clock slew check
   Every clock pin stays at 0.15 ns, except the two pins of each net from a
   clock pad to its one buffer, which are held to 0.195 ns. That limit is
   the pad's own fall transition at slow into the buffer at its pin
   (specification, Clock trees).

Tree stage
----------

Both columns were read with the flow's placement estimate at slow on the
tree stage's database. ``pass6`` is the rebuild ``runR`` of release 1.0.1,
whose tree and final databases have the same checksums as ``pass6``'s
(``b0e8dabf`` and ``ebfc4ba9``). ``tree5`` is this change at 6 threads in the
main build. Latency is the mean clock network delay at 41 flops of each group
in func, and the parts before each group's mux are common to its flops. The
group tree is the mean less those parts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass6``
     - ``tree5``
   * - clock nets with more than one load that span a macro
     - 40
     - 0
   * - clock pins over their limit at slow, each mode
     - 29
     - 16
   * - worst clock pin at slow
     - 0.270 ns (core clock pad output)
     - 0.159 ns (a gated tree's buffer input)
   * - clock pad output to its first buffer
     - 0.270 ns, 283 um (core clock)
     - under 0.195 ns, 41 to 62 um (every clock pad)
   * - insertion delay at slow, groups 0 to 3
     - 3.207, 3.197, 3.144, 3.162 ns
     - 2.487, 2.511, 2.454, 2.509 ns
   * - input pad
     - 0.159 ns
     - 0.109 ns
   * - pad buffers and root, to the group muxes
     - 1.138 to 1.291 ns
     - 0.373 ns
   * - group balance buffers, groups 0 to 3
     - 0.362, 0.311, 0.154, 0 ns
     - 0.136, 0.420, 0.309, 0 ns
   * - group mux
     - 0.177 to 0.199 ns
     - 0.176 to 0.224 ns
   * - group tree, to the register
     - 1.368, 1.407, 1.501, 1.513 ns
     - 1.688, 1.428, 1.487, 1.803 ns
   * - clock buffers (tree builder, clock net buffers, splits, balance)
     - 2,836 (128,273 um2)
     - 2,475 (111,939 um2)
   * - setup / hold at slow after the stage's repair, func
     - +0.009 / +0.058 ns
     - -0.030 / +0.087 ns
   * - hold at fast after the stage's repair, func / capture
     - +0.048 / +0.049 ns
     - +0.050 / +0.050 ns

The insertion delay fell by about 0.7 ns. The root gave back 0.8 to 0.9 ns,
and the group trees took some of it back, since they now start in the north
and reach down to the south band. Setup at the tree stage reads 0.039 ns
worse, on a clock gate's enable path (``u_core.cfg[25]`` to
``u_peak_gate`` of lane 1, channel 3), whose gate is clocked 0.9 ns before
the launching flop. Hold at slow reads 0.029 ns better.

The 16 pins still over on the estimate are gated tree buffers behind the
kit's clock gate (0.153 to 0.159 ns), the outputs of the ADC and group 0
clock muxes into a buf_16 (0.152 to 0.154 ns) and three repeater inputs.

Global route
------------

Run ``tree5`` routed globally with 0 overflow in 20 minutes (``pass6``: 43
minutes). The single-corner reports of the stage read:

.. list-table::
   :header-rows: 1

   * - Scene
     - ``pass6`` setup / hold (ns)
     - ``tree5`` setup / hold (ns)
   * - func slow
     - -0.131 / -0.450
     - +0.005 / +0.060
   * - shift slow
     - +12.167 / +0.252
     - +13.272 / +0.230
   * - capture slow
     - +6.485 / +0.243
     - +5.910 / +0.229
   * - func fast
     - +2.013 / -0.231
     - +2.310 / +0.046
   * - shift fast
     - +16.727 / +0.051
     - +17.025 / +0.051
   * - capture fast
     - +10.950 / +0.051
     - +10.672 / +0.001

On the global route estimate at slow, 26 clock pins read over 0.15 ns, all
between 0.150 and 0.157 ns: the kit's clock gate (``sg13g2_slgcp_1``) driving
the buf_16 at the root of its gated tree, and that buffer's input. No clock
net spans a macro. The tree therefore did not meet its target with margin on
either estimate. Detailed routing was started anyway, as a trial inside
this session, to read the routed wires, where the estimates had been 0.65 to
3 times off on earlier passes. The full pass should start from a tree that
meets the target on both estimates.

Detailed route
--------------

Detailed routing of ``tree5`` ended with 0 violations and 0 antenna
violations after its repair rounds (62 minutes, with three other runs on the
machine). The route stage's fresh single-corner sessions read the extracted
wires:

.. list-table::
   :header-rows: 1

   * - Scene
     - ``pass6`` setup / hold (ns)
     - ``tree5`` setup / hold (ns)
   * - func slow
     - -0.747 / -1.148
     - -0.003 / -0.119
   * - shift slow
     - +12.280 / +0.209
     - +13.841 / +0.211
   * - capture slow
     - +6.449 / +0.163
     - +5.923 / +0.211
   * - func fast
     - +2.404 / -0.498
     - +2.323 / -0.022
   * - shift fast
     - +17.145 / +0.035
     - +17.632 / +0.041
   * - capture fast
     - +10.992 / -0.042
     - +10.748 / +0.013

The ECO repairs what is left after this stage. On ``pass6`` it went from
these figures to a clean sign-off (+0.257 ns setup and +0.036 ns hold at
slow), so ``tree5`` enters it with far less to mend.

Clock slew on the routed wires
------------------------------

The project's clock slew check (with the clock pad limit) was run on the
route stage's database of ``tree5``, before the ECO, and on the final layout
of release 1.0.1 (``runR``, bit for bit ``pass6``):

.. list-table::
   :header-rows: 1

   * - Mode at slow
     - release 1.0.1, tree pins / clock pad nets
     - ``tree5`` routed, tree pins / clock pad nets
   * - func
     - 0.227 ns, 11 over / 0.261 ns (core clock), 2 over
     - 0.148 ns, 0 over / 0.182 ns (ADC clock), 0 over
   * - shift
     - 0.227 ns, 17 over / 0.205 ns (test clock), 1 over
     - 0.148 ns, 0 over / 0.180 ns (test clock), 0 over
   * - capture
     - 0.227 ns, 17 over / 0.205 ns (test clock), 1 over
     - 0.148 ns, 0 over / 0.180 ns (test clock), 0 over

On ``tree5`` the worst tree pin is the root buffer of a gated tree behind the
kit's clock gate (``clkbuf_0`` of ``g_first_sum[2].gated_clk`` in lane 1), at
0.148 ns, so the margin is 2 ps. At typical and fast the worst pins read
0.108 and 0.096 ns in every mode, and the clock pad nets 0.116 and 0.076 ns,
so the check passes at all nine modes and corners on these wires (the shift
mode was read by a second run of the check, with the shift constraints
alone). On release 1.0.1 the worst tree
pin is a leaf buffer input of core group 3 south of the event buffer, on a
net that ran round the macro.

The check itself fails on the release 1.0.1 layout, at its pad nets as well
as at its tree pins, and the floorplan check's new items fail there too
(core clock pad 283 um and test clock pad 114 um from the nearest row).

A second variant (``tree6``) added a twin driver on short but slow clock
nets (13) and swapped the buf_16 after a clock gate or mux for a buf_8 where
that buffer's own net stayed within the target (21). Its tree stage read
-0.166 ns of setup at slow (``tree5``: -0.030 ns), and global route stopped
on GRT-0228 during the repair at global route, with -6.07 ns at an SRAM's
BIST input. It was not taken, and its code was not committed.

Extra DRC rules, n-well part
----------------------------

The kit's extra rule decks were started again on release 1.0.1's GDS, rebuilt
as ``runR`` in this session (sign-off's drc group with ``extra_rules = true``
in a scratch copy of the configuration, run ``nwell-r101``). The rebuild had
to reach its filled GDS first, so the decks started at 22:48, five hours
after the session began, beside the other runs. Sign-off split the extra
rules into six parts as before, and the n-well part (``extra0``, 181 outputs
from NW.a on) ran with the latch-up parts and the density rules.
When this record was written (23:02) the n-well part had run for 14 minutes
and written no report. The session's stop ends it, so no n-well rule has a
result on this layout yet.

Not run
-------

``tree5`` has not been through the ECO, the final stage, sign-off or the
other project checks, and no clean-checkout pass of this change has run.
Clock power was not measured, since the power group runs only in a sign-off
run. The clock slew check on the routed wires reads the route stage's
database, which the ECO will change again (clock net repair buffers come off,
groups and the ADC tree are balanced again, and the event outputs get their
delay cells).

The pictures ``doc/images/clock_tree_pass6.png`` and
``doc/images/clock_tree_tree5.png`` show every clock net as lines from its
driver to its loads, horizontal first, over the core and the SRAMs (green).
Leaf nets are grey, nets between tree cells blue and single-load nets red.
The tree stage now writes ``build/juazeiro/cts/clock_nets.txt``, and you can
draw it with ``$PYTHON_EXE flow/scripts/clock_picture.py
build/juazeiro/cts/clock_nets.txt PICTURE.png``; both pictures were drawn
from the same listing written by a session on each tree database.
