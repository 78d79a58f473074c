# Juazeiro-PSD clock tree and timing repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $build/scan/$design.odb
set block [ord::get_db_block]
set directory $build/cts
file mkdir $directory

read_modes 0

source $::env(RC_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)

proc find_instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain [$inst getName]] == $name} {
      return $inst
    }
  }
  fail "no instance $name"
}

# buffer the scan enable and the scan-in nets that stitching added
# Case analysis holds scan_en and test_mode constant in every mode, and repair skips a
# constant net, so lift it for this repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
set scan_enable [[[find_instance u_pad_scan_en] findITerm p2c] getNet]
puts "Scan enable pad drives [expr {[llength [$scan_enable getITerms]] - 1}] pins after repair"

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
# hold 8 sinks at most. The slew limit on the clock paths guides the tree builder and the
# clock net repair, to meet the clock pin slew at the slow corner.
set_max_transition $::env(CLOCK_SLEW_LIMIT) -clock_path [all_clocks]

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

# clock sinks behind a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_buf* - sg13g2_inv* - sg13g2_slgcp* {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend sinks {*}[clock_sinks [$output getNet]]
          }
        }
      }
      default {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# flops behind each core clock mux
set group_count 4
for {set group 0} {$group < $group_count} {incr group} {
  set group_mux($group) [find_instance "u_core.u_clock_reset.g_core\[$group\].u_mux.u_cell"]
  set group_flops($group) {}
  foreach iterm [clock_sinks [[$group_mux($group) findITerm X] getNet]] {
    if {[string match sg13g2_sdfrbpq* [[[$iterm getInst] getMaster] getName]]} {
      lappend group_flops($group) "[plain [[$iterm getInst] getName]]/CLK"
    }
  }
}

# mean clock latency of a sample of each group's flops, slow corner, read from the capture
# side of their setup paths
proc measure_groups {} {
  global group_count group_flops latency
  estimate_parasitics -placement
  for {set group 0} {$group < $group_count} {incr group} {
    set step [expr {max(1, [llength $group_flops($group)] / $::env(GROUP_SAMPLE))}]
    set pins {}
    for {set index 0} {$index < [llength $group_flops($group)]} {incr index $step} {
      set pin [sta::find_pin [string map {/CLK /D} [lindex $group_flops($group) $index]]]
      if {$pin != "NULL" && $pin != ""} {
        lappend pins $pin
      }
    }
    report_checks -scenes func_slow -path_delay max -to $pins -group_path_count [llength $pins] \
      -endpoint_path_count 1 -digits 4 > $::directory/group_paths.rpt
    set file [open $::directory/group_paths.rpt]
    set paths [read $file]
    close $file
    set total 0.0
    set count 0
    # Each path names its data arrival twice, and the capture clock lies between the two.
    set chunks [split [string map {"data arrival time" \x01} $paths] \x01]
    foreach {launch chunk} $chunks {
      if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $chunk -> value]} {
        set total [expr {$total + $value}]
        incr count
      }
    }
    if {$count == 0} {
      fail "no clock latency found for group $group"
    }
    set latency($group) [expr {$total / $count}]
  }
  return [lmap group [lsort -integer [array names latency]] {format %.3f $latency($group)}]
}

# put a chain of buffers in front of a group's core clock mux
proc delay_group {group count} {
  global group_mux
  set mux_name [plain [$group_mux($group) getName]]
  for {set index 0} {$index < $count} {incr index} {
    set net [[$group_mux($group) findITerm A0] getNet]
    insert_buffer -buffer_cell $::env(GROUP_BALANCE_BUFFER) -net [get_nets [plain [$net getName]]] \
      -load_pins [get_pins $mux_name/A0] -buffer_name "group_delay_${group}_[incr ::group_delay_count]"
  }
}

# Paths cross the groups in functional mode, so the four group trees must end together.
# The tree builder balances each tree alone, so the earlier groups are delayed by buffers
# in front of their mux. One buffer measures the step, then each group gets its share.
set_propagated_clock [all_clocks]
set ::group_delay_count 0
set balance_log [list "group latencies after the tree (ns): [measure_groups]"]
set latest [tcl::mathfunc::max {*}[lmap group {0 1 2 3} {set latency($group)}]]
set earliest_group 0
for {set group 1} {$group < $group_count} {incr group} {
  if {$latency($group) < $latency($earliest_group)} {
    set earliest_group $group
  }
}
if {$latest - $latency($earliest_group) > $::env(GROUP_BALANCE_STEP) / 2.0} {
  set before $latency($earliest_group)
  delay_group $earliest_group 1
  measure_groups
  set step [expr {max(0.02, $latency($earliest_group) - $before)}]
  lappend balance_log [format "one %s adds %.3f ns" $::env(GROUP_BALANCE_BUFFER) $step]
  for {set group 0} {$group < $group_count} {incr group} {
    delay_group $group [expr {min($::env(GROUP_BALANCE_LIMIT), int(round(($latest - $latency($group)) / $step)))}]
  }
  lappend balance_log "group latencies after balancing (ns): [measure_groups]"
}
lappend balance_log "group balance buffers: $::group_delay_count"
puts [join $balance_log \n]
detailed_placement

# reread the functional constraints now that the tree is built
estimate_parasitics -placement
report_scenes "after the tree, first constraints"
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
event_clock_exceptions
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
report_cells

write_db $directory/tree.odb
