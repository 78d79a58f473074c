# Juazeiro-PSD timing report of one mode and corner

source [file dirname [info script]]/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set report $::env(HANDOFF)/reports/timing_${mode}_$corner.rpt
set sdc $::env(HANDOFF)/$mode.sdc
set spef $::env(HANDOFF_SPEF)

# append a line to the report
proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

# read one corner and one mode, with sign-off's parasitics
foreach lib $::env(HANDOFF_[string toupper $role]_LIBS) {
  read_liberty $lib
}
read_db $build/final/$design.odb
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "Handoff: timing $mode at $corner"

set file [open $report w]
puts $file "Timing of $::env(TOP), mode $mode, corner $corner\n"
puts $file "Database   $build/final/$design.odb"
puts $file "SDC        $sdc"
puts $file "SPEF       $spef"
puts $file "Liberty    [join $::env(HANDOFF_[string toupper $role]_LIBS) "\n           "]"
puts $file "\nOne OpenROAD session with this corner alone, clocks propagated. Slacks in ns.\n"
close $file

# report worst and total slack
note "Summary\n======="
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
note "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
puts "Handoff: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"

# report the worst path of each group and the worst endpoints
foreach {title delay} {Setup max Hold min} {
  note "\n$title\n[string repeat = [string length $title]]\n"
  report_checks -path_delay $delay -fields {slew cap input_pins fanout} -digits 3 >> $report
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $report
}

# list the worst paths through each port, for the port budgets
note "\nPort budgets\n============\n"
note [format "%-14s %-9s %-12s %10s %10s" port direction clock setup hold]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
set budgets 0
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set side [expr {$direction == "input" ? "-from" : "-to"}]
  set clock ""
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      lappend slacks "-"
      continue
    }
    set end [lindex $ends 0]
    set found [get_property $end [expr {$direction == "input" ? "startpoint_clock" : "endpoint_clock"}]]
    if {$found != "" && $found != "NULL"} {
      set clock [get_name $found]
    }
    lappend slacks [format %.3f [get_property $end slack]]
  }
  if {$slacks == {- -}} {
    set clock [expr {[lsearch -exact $clock_sources $name] >= 0 ? "clock source" : "no path"}]
  } else {
    incr budgets
  }
  note [format "%-14s %-9s %-12s %10s %10s" $name $direction [expr {$clock == "" ? "-" : $clock}] {*}$slacks]
}
puts "Handoff: $budgets of [llength $ports] ports constrained"

# report skew and latency of each clock
note "\nClocks\n======\n"
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
report_clock_latency -digits 3 >> $report

# Sort each register by the group mux nearest to it on its clock path: the shift-select muxes
# of the stagger groups in the test modes (group 0 has none), the core clock muxes in the
# functional mode.
set group_mux [dict get {
  func {g_core\\?\[(\d+)\\?\]\.u_mux\.u_cell/X$}
  shift {g_shift_select\\?\[(\d+)\\?\]\.u_mux\.u_cell/X$}
  capture {g_shift_select\\?\[(\d+)\\?\]\.u_mux\.u_cell/X$}
} $mode]
set default_group [expr {$mode == "func" ? "none" : 0}]
array set arrivals {}
sta::find_timing_cmd 1
foreach clock_pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
  if {$path == "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    continue
  }
  set group $default_group
  foreach pin [$path pins] {
    if {[regexp $group_mux [get_full_name $pin] -> group]} {
      break
    }
  }
  set launch [[sta::find_clock $clock] time [expr {$mark == "^" ? "rise" : "fall"}]]
  lappend arrivals($clock,$group) [expr {([$path arrival] - $launch) * 1e9}]
}
if {![array size arrivals]} {
  fail "no clocked register in $mode"
}
note "\nLate latency from the clock source edge to the register clock pins, by clock and group (ns)\n"
note [format "%-12s %-6s %9s %8s %8s %8s %8s" clock group registers lowest mean highest spread]
foreach key [lsort -dictionary [array names arrivals]] {
  lassign [split $key ,] clock group
  set values $arrivals($key)
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  note [format "%-12s %-6s %9d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
  puts [format "Handoff: %s group %s, %d registers, mean %.3f ns" $clock $group [llength $values] $mean]
}
puts "Handoff: wrote $report"
