# Juazeiro-PSD clock tree and timing repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock_structure.tcl

read_corners
read_db $build/scan/$design.odb
set block [ord::get_db_block]
set directory $build/cts
file mkdir $directory

read_modes 0

source $::env(RC_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)

# buffer the scan enable and the scan-in nets that stitching added
# Case analysis holds scan_en and test_mode constant in every mode, and repair skips a
# constant net, so lift it for this repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
set scan_enable [[[find_plain u_pad_scan_en] findITerm p2c] getNet]
puts "Scan enable pad drives [expr {[llength [$scan_enable getITerms]] - 1}] pins after repair"

# gather the four group muxes where the core clock has passed the macro in front of its pad
# Placement left them at the south edge, 1.3 mm from the core clock pad on the north edge, so
# the clock crossed the core twice.
set group_muxes [lmap group {0 1 2 3} {find_plain "u_core.u_clock_reset.g_core\[$group\].u_mux.u_cell"}]
set group_loads {}
foreach mux $group_muxes {
  lappend group_loads {*}[net_load_iterms [[$mux findITerm X] getNet]]
}
set ::clock_macro_boxes [macro_boxes]
lassign [clock_root_point [find_plain u_pad_core_clk] {*}[centroid $group_loads]] mux_x mux_y
gather_cells $group_muxes $mux_x $mux_y
detailed_placement
foreach mux $group_muxes {
  $mux setPlacementStatus FIRM
}
puts [format "Group muxes gathered at (%.1f, %.1f)" [um $mux_x] [um $mux_y]]

# The tree builder would give the SRAM clock pins a macro tree of their own, clocked apart
# from the flops. Take them off their gates while the tree is built and put them back after,
# so that each SRAM is clocked from its gate on the register tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [string match *CLK [[$iterm getMTerm] getName]]} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins held off the tree: [llength $macro_clocks]"

# build the trees
# IHP cells allow a fanout of 8, which binds the clock nets too, so the leaf clusters
# hold 8 sinks at most. A slew target under the limit on the clock paths guides the tree
# builder and the clock net repair, to meet the clock pin slew at the slow corner once routed.
set_max_transition $::env(CTS_SLEW_TARGET) -clock_path [all_clocks]

# Give the tree builder a clock at the ADC clock inverter for this build only. It stops at
# an inverter, which left the 281 falling-edge flops behind the fall mux on one unbuffered
# net, and a second build in the same session stops on CTS-0065.
create_generated_clock -name adc_clk_inverted -source [get_ports adc_clk] -invert -divide_by 1 \
  [get_pins u_core.u_clock_reset.u_adc_invert.u_cell/Y]
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none
delete_generated_clock [get_clocks adc_clk_inverted]

# keep the repairs below off the delay lines
protect_clock_cells

# put the SRAM clock pins back on their gates
foreach entry $macro_clocks {
  lassign $entry iterm net
  $iterm connect $net
}

# rebuild the core clock's root, then split the clock nets that span a macro
set ::clock_macro_boxes [macro_boxes]
set ::clock_ports [exec python3 -c {import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [core_clock_trunk [find_plain u_pad_core_clk] $group_muxes $::env(CTS_ROOT_BUFFER) $::env(PAD_CLOCK_BUFFER) \
  [dbu $::env(CLOCK_NET_LENGTH)] clock_net_buffer_trunk]
report_clock_structure $directory/clock_structure_tree.rpt
split_spanning_nets clock_split $::env(CLOCK_SPLIT_ROUNDS)
detailed_placement

# buffer each clock gate's output beside the gate
# The kit's clock gate comes only in size 1 (0.16 ns at 0.023 pF at slow), and the gated
# tree's buf_16 root alone loads it to 0.13 to 0.15 ns. The buffer goes in after the tree,
# which would otherwise start a gated tree at its loads and leave a long net from the gate.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net == "NULL" || ![llength [net_load_iterms $net]]} {
    continue
  }
  place_buffer $net [net_load_iterms $net] $::env(CLOCK_GATE_BUFFER) [$inst getLocation] clock_gate_buffer_$gate_buffers
  incr gate_buffers
}
detailed_placement
puts "Clock gate outputs buffered: $gate_buffers"

# Paths cross the groups in functional mode, so the four group trees must end together.
# The tree builder balances each tree alone, so the earlier groups are delayed by buffers
# in front of their mux.
set_propagated_clock [all_clocks]
buffer_clock_nets $::env(CLOCK_NET_TARGET) $::env(CLOCK_NET_LENGTH) $::env(CTS_ROOT_BUFFER) $::env(PAD_CLOCK_BUFFER) \
  clock_net_buffer
detailed_placement
split_spanning_nets clock_resplit $::env(CLOCK_SPLIT_ROUNDS)
puts [hold_pad_buffers $::env(PAD_CLOCK_BUFFER)]
detailed_placement
estimate_parasitics -placement
set balance_log [list [balance_groups func_slow group_delay_cts]]
estimate_parasitics -placement
lappend balance_log [balance_groups func_slow group_delay_cts_b]
puts [join $balance_log \n]
detailed_placement

# reread the functional constraints now that the tree is built
estimate_parasitics -placement
report_scenes "after the tree, first constraints"
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
event_clock_exceptions
scene_port_loads $::defined_scenes
estimate_parasitics -placement
report_scenes "after the tree"

# report the scan inputs in shift, the pad delay against the clock latency of the groups
foreach scene {shift_slow shift_fast} {
  report_checks -path_delay min -scenes $scene -from [get_ports $scan_inputs] -unconstrained \
    -group_path_count 8 -endpoint_path_count 1 > $directory/scan_input_hold_$scene.rpt
  report_clock_latency -scenes $scene -digits 3 >> $directory/scan_input_hold_$scene.rpt
}

# repair setup, then hold at both corners in every mode
protect_clock_nets 1
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set_dont_use $::env(DONT_USE_PLACE)
protect_clock_nets 0
detailed_placement
tee -quiet -variable placement_log {check_placement -verbose}
puts $placement_log
if {[regexp {ERROR|violation} $placement_log]} {
  fail "placement is not legal"
}
global_connect

# reports
estimate_parasitics -placement
report_scenes "after repair"
report_timing_files $directory
report_clocks
puts [join $balance_log \n]
report_clock_structure $directory/clock_structure.rpt
write_clock_nets $directory/clock_nets.txt
report_cells

write_db $directory/tree.odb
