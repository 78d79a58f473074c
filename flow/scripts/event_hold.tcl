# Juazeiro-PSD hold at the event clocks, one corner alone

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

set corner $::env(EVENT_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(EVENT_DB)

# functional constraints at this corner alone
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
define_scene func_$corner -mode func -liberty $::env([string toupper $corner]_LIBS)
scene_port_loads func_$corner
read_spef -corner func_$corner $::env(EVENT_SPEF)

# list every hold path under the margin that an event clock launches or captures
set clocks {evt_divided evt_clk}
set count 0
foreach path [find_timing_paths -path_delay min -scenes func_$corner -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
  set start [get_property $path startpoint_clock]
  set end [get_property $path endpoint_clock]
  set names [list [expr {$start == "" ? "" : [get_name $start]}] [expr {$end == "" ? "" : [get_name $end]}]]
  if {[lindex $names 0] ni $clocks && [lindex $names 1] ni $clocks} {
    continue
  }
  puts [format "EVENT_HOLD %s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
puts "EVENT_HOLD_COUNT $count"

# setup into the divided clock at this corner alone, which the two-corner session leaves out
set setup_paths [find_timing_paths -path_delay max -scenes func_$corner -to [get_clocks evt_divided] \
  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $setup_paths]} {
  fail "no setup path into evt_divided"
}
set path [lindex $setup_paths 0]
puts [format "EVENT_SETUP %s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]

