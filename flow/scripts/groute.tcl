# Juazeiro-PSD global route

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $build/cts/$design.odb
set block [ord::get_db_block]
set directory $build/groute
file mkdir $directory
read_modes 1
protect_clock_cells

source $::env(RC_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)

# The SRAM abstracts carry no antenna values, so the router cannot see the gates behind
# their inputs, nor the long nets from their outputs. Put a diode beside each input of a
# macro and beside each gate that a macro drives.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master "macro_diode_$diode_count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diode_count
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] != "BLOCK"} {
          lassign [$load getAvgXY] found x y
          add_diode $net [expr {int($x)}] [expr {int($y)}]
        }
      }
    }
  }
}
puts "Diodes at the SRAM pins: $diode_count"
detailed_placement
global_connect

# global route
# Narrower capacity on the lower layers leaves the detailed router room for pin access.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log {global_route -congestion_iterations 100 -allow_congestion -verbose}

# timing with global-route parasitics
estimate_parasitics -global_routing
report_scenes "at global route"

# repair what the routed wires broke, and route the changed nets again
if {$::env(GROUTE_REPAIR)} {
  global_route -start_incremental
  # balance the core groups again on the routed wires' estimate, ahead of hold repair
  puts "Global route: [balance_groups func_slow group_delay_groute]"
  estimate_parasitics -global_routing
  protect_clock_nets 1
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use $::env(DONT_USE_PLACE)
  protect_clock_nets 0
  detailed_placement
  tee -variable incremental_log {global_route -end_incremental -allow_congestion}
  if {[regexp -line {^Total\s} $incremental_log]} {
    set route_log $incremental_log
  }
  estimate_parasitics -global_routing
  report_scenes "after repair at global route"
}

# keep the routed state before the antenna rounds, which reroute and take long
write_db $directory/$design.odb

# antennas
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $directory/antennas.rpt
global_connect

# reports
estimate_parasitics -global_routing
report_scenes "final at global route"
report_timing_files $directory
report_clocks
report_cells

# overflow from the router's final report, and the figures that detailed routing needs
set overflow [lindex [regexp -inline -line {^Total\s.*\s(\d+)\s*$} $route_log] 1]
if {$overflow == ""} {
  fail "no overflow total in the global route report"
}
puts "Global route overflow: $overflow"
set file [open $directory/summary.txt w]
puts $file "overflow $overflow"
puts $file [format "setup_ns %.3f" [expr {[sta::worst_slack_scene func_slow max] * 1e9}]]
puts $file [format "hold_ns %.3f" [expr {min([sta::worst_slack_scene func_slow min], [sta::worst_slack_scene func_fast min]) * 1e9}]]
close $file

write_db $directory/$design.odb
