Power grid: unfed Metal1 rails
==============================

A first shift-mode IR estimate on a trial placement read over 100% drop on
both rails, with the worst pins near (2265, 537) um. OpenROAD's
``analyze_power_grid`` on the flow's own placed database gave the same
picture in functional mode, and feeding the grid from every top strap instead
of the pads changed nothing, so the fault was in the grid itself.

The grid dump showed Metal1 rails with a single via stack::

   longest unfed Metal1 1941.2 um, VDD rail x 330.0-2276.2 y 536.76, 1 stacks
   longest unfed Metal1 1926.2 um, VSS rail x 345.0-2276.2 y 540.54, 1 stacks

``pdngen``'s ``-offset`` places a stripe's centre line, while the script had
taken it as the stripe's edge. Every Metal5 stripe over the logic then half
covered a rail of the other net, and ``pdngen`` left that rail without a via
stack, so it was fed from the core edge through up to 1.94 mm of Metal1. The
Metal5 offset is now half a row, so each stripe runs along the middle of a
row. Via stacks rose from 4,634 to 5,130 a net, and no rail is more than
62.7 um from a stack.

.. list-table::
   :header-rows: 1

   * - Case (typical corner, sources at the pads)
     - Core power
     - VDD
     - VSS
   * - Functional, old grid, before the tree
     - 159 mW
     - 122.83%
     - 113.61%
   * - Shift, old grid, before the tree
     - 74.7 mW
     - 55.34%
     - 50.12%
   * - Functional, fixed grid, before the tree
     - 164 mW
     - 1.51%
     - 1.84%
   * - Functional, fixed grid, with the tree
     - 143 mW
     - 0.62%
     - 0.78%
   * - Shift, fixed grid, with the tree
     - 59.3 mW
     - 0.30%
     - 0.40%

These runs used a 20% activity on the data inputs, not the testbench
workload, and a placed database with estimated wiring, so they are estimates.
The functional limit is 1.6% at the workload's power. Before the clock tree
the worst pins are the clock muxes, each driving about 1,050 flop clock pins
unbuffered, which is why the figure falls once the tree is built. The shift
script also stopped toggling ``scan_en`` (its activity on inputs had
overridden the case analysis), stopped propagating clocks before a tree
exists, and no longer counts the pads' own current.

Not checked: the drop on a routed and extracted database with the workload's
activity, and 24 missing Metal5 to TopMetal1 vias (PDN-0110) where two
TopMetal1 stripes clip SRAM edges.
