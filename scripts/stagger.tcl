# Shift clock arrival by stagger group at one corner

foreach lib $::env(STAGGER_LIBS) {
  read_liberty $lib
}

set design $::env(STAGGER_DESIGN)
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_verilog $design
  link_design juazeiro_chip
}

# shift mode on the test clock
create_clock -name test_clk -period 50.0 [get_ports test_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold each group's latched shift select too, since no constant passes through a latch and the
# select would otherwise be timed from the latch's open edge.
set_case_analysis 1 [get_pins {u_core.u_clock_reset.g_shift_select*.u_hold.u_latch/Q}]
set_propagated_clock [all_clocks]

# wire parasitics, where the database is placed or routed
if {[string match *.odb $design]} {
  source [file dirname [info script]]/parasitics.tcl
  load_parasitics $::env(STAGGER_SPEF)
} else {
  puts "PARASITICS none"
}

# Sort each register by the stagger mux nearest to it on its clock path, so
# the group follows the clock's structure, and read its rising arrival. Tree
# buffers can carry a mux's net name, so only the mux cell itself counts.
foreach group {0 1 2 3} {
  set arrivals($group) {}
}
sta::find_timing_cmd 1
set unclocked 0
foreach clock_pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $clock_pin] ref_name]
  if {![string match sg13g2_* $cell]} {
    continue
  }

  # Skip the shift select latches, which open on the test clock's fall and are part of the
  # clock structure, not of a group's chain.
  if {[string match *g_shift_select*u_hold.u_latch* [get_full_name [get_cells -of_objects $clock_pin]]]} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
  if {$path == "NULL"} {
    incr unclocked
    continue
  }
  set group 0
  foreach pin [$path pins] {
    if {[regexp {g_shift_select\\?\[(\d+)\\?\]\.u_mux\.u_cell/X$} [get_full_name $pin] -> group]} {
      break
    }
  }
  lappend arrivals($group) [expr {[$path arrival] * 1e9}]
}
puts "STAGGER unclocked $unclocked"

foreach group {0 1 2 3} {
  set values $arrivals($group)
  if {[llength $values] == 0} {
    puts "STAGGER group $group 0"
    continue
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "STAGGER group %d %d %.4f %.4f %.4f" $group [llength $values] [expr {$sum / [llength $values]}] $low $high]
}
