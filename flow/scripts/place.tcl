# Juazeiro-PSD placement

source [file dirname [info script]]/common.tcl

read_stage pdn
set block [ord::get_db_block]
set directory $build/place

# read the constraints, failing on any name that matches nothing
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FUNC)]
puts $sdc_log
set sdc_warnings [regexp -all -inline -line {^.*(WARNING|Warning|ERROR|Error).*$} $sdc_log]
if {[llength $sdc_warnings]} {
  fail "[llength $sdc_warnings] warnings while reading $::env(SDC_FUNC), the first: [lindex $sdc_warnings 0]"
}

# every endpoint constrained
# A forwarded clock's output port carries its generated clock and has no budget of its own,
# so only ports that are no clock's source may appear here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -verbose}
set unconstrained {}
if {[regexp {unconstrained endpoints?\.\n(.*)} $setup_log -> names]} {
  foreach {line name} [regexp -all -inline -line {^\s+(\S+)\s*$} $names] {
    if {$name ni $clock_ports} {
      lappend unconstrained $name
    }
  }
} elseif {[regexp {unconstrained} $setup_log]} {
  puts $setup_log
  fail "unread check_setup report"
}
if {[llength $unconstrained]} {
  puts $setup_log
  fail "[llength $unconstrained] unconstrained endpoints, the first [lindex $unconstrained 0]"
}

source $::env(RC_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)

# target density a margin above the cells' share of the free rows
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * [um [$site getWidth]] * [um [$site getHeight]]}]
}
set movable_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set movable_area [expr {$movable_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set density [expr {min(0.95, $movable_area / $row_area + $::env(PLACE_DENSITY_MARGIN))}]
puts [format "Cells fill %.1f%% of the free rows, placement density %.2f" [expr {100.0 * $movable_area / $row_area}] $density]

# keep placement's repairs off the delay lines
# Timing-driven placement and repair took out the 27 delay cells behind the event output
# registers on run pass3, and evt_valid then missed its hold at the pad by up to 1.26 ns.
foreach inst [$block getInsts] {
  if {[regexp {\.u_cell$} [string map {\\ ""} [$inst getName]]] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# global placement
set gpl_options [list -density $density]
if {$::env(TIMING_DRIVEN)} {
  lappend gpl_options -timing_driven
}
global_placement {*}$gpl_options

# repair slew, capacitance and fanout, then legalise
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
tee -quiet -variable placement_log {check_placement -verbose}
puts $placement_log
if {[regexp {ERROR|violation} $placement_log]} {
  fail "placement is not legal"
}

# utilisation: standard cells without fill, decap and tap, plus macros, over the core
set cell_count 0
set cell_area 0
set tie_count 0
set buffer_count 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$master getName]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_tie* $name]} {
      incr tie_count
    } elseif {[string match sg13g2_buf* $name]} {
      incr buffer_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "Placed: %d cells (%d tie cells, %d buffers), cell area %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_count $tie_count $buffer_count $cell_area $macro_area $core_area]
puts [format "Utilisation: %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3 > $directory/timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $directory/timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $directory/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $directory/timing.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

# every supply pin of the placed cells on the grid
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "power grid check on $net_name: $message"
  }
}

write_db $directory/$design.odb
write_def $directory/$design.def
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $directory/$design.png
