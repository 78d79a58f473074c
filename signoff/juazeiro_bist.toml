# Release 1.1.1: the functional ECO that holds the SRAMs' BIST write and read enables at 0 in
# both test modes (eco/bist_enables.patch, flow/scripts/eco_bist.tcl), on release 1.1's final
# database. Same limits and shared settings as the chip; the design is the patched copy of the
# RTL that make writes, and the netlist for equivalence is that copy synthesised.
include = ["signoff/juazeiro.limits.toml", "signoff/juazeiro.common.toml"]
design = "build/juazeiro_bist/design.json"

[files]
synth = "build/juazeiro_bist/synth/juazeiro.v"
odb = "build/juazeiro_bist/final/juazeiro.odb"
gds = "build/juazeiro_bist/final/juazeiro.gds"

# The ECO adds two gates and changes only the nets on their pins. Every other cell keeps its
# place and master, the clock trees and the pins stay, and the logic differs only by the gates.
[frozen]
start = "build/juazeiro/final/juazeiro.odb"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "outline"]
# the 13 SRAMs, whose BIST write and read enables now come through the two gates
except = [
  "u_core.g_lane[0].u_lane.g_bank[0].u_difference_line.u_macro",
  "u_core.g_lane[0].u_lane.g_bank[0].u_raw_line.u_macro",
  "u_core.g_lane[0].u_lane.g_bank[1].u_difference_line.u_macro",
  "u_core.g_lane[0].u_lane.g_bank[1].u_raw_line.u_macro",
  "u_core.g_lane[1].u_lane.g_bank[0].u_difference_line.u_macro",
  "u_core.g_lane[1].u_lane.g_bank[0].u_raw_line.u_macro",
  "u_core.g_lane[1].u_lane.g_bank[1].u_difference_line.u_macro",
  "u_core.g_lane[1].u_lane.g_bank[1].u_raw_line.u_macro",
  "u_core.u_event_port.u_buffer.u_memory.u_macro",
  "u_core.u_position_pipe.g_table[0].u_table.u_macro",
  "u_core.u_position_pipe.g_table[1].u_table.u_macro",
  "u_core.u_position_pipe.g_table[2].u_table.u_macro",
  "u_core.u_position_pipe.g_table[3].u_table.u_macro",
]
reason = "the ECO gates the BIST write and read enables of all 13 SRAMs with test_mode (eco/bist_enables.patch); the frozen check reads that as a change of the logic at each SRAM's inputs"

# the ECO's own targets: the two gates and nothing else placed, moved, resized or removed
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
