# Shift select latch clock arrivals at one corner

foreach lib $::env(LATCH_LIBS) {
  read_liberty $lib
}
read_db $::env(LATCH_DESIGN)

# test mode on the test clock
create_clock -name test_clk -period 50.0 -waveform {0.0 25.0} [get_ports test_clk]
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [all_clocks]

# wire parasitics
source [file dirname [info script]]/parasitics.tcl
load_parasitics $::env(LATCH_SPEF)

# Read the earliest and latest arrival of each edge at a pin, less the time of the test_clk
# edge that starts it. The path's tag must name a propagated test_clk, so a pin off the clock
# network fails. The stagger lines on the path tell which clock the pin carries, because the
# NOR's two inputs are interchangeable and a repair step may swap them.
proc read_pin {group site name} {
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    puts "LATCH missing pin $name"
    return
  }
  set vertex [lindex [$pin vertices] 0]
  set clocks {}
  foreach edge {rise fall} {
    set values {}
    foreach bound {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $bound]
      if {$path == "NULL"} {
        puts "LATCH missing arrival $name $edge $bound"
        return
      }
      if {![regexp {\mtest_clk ([\^v]) \(clock prop\)} [$path tag] -> source]} {
        puts "LATCH missing clock $name $edge $bound: [$path tag]"
        return
      }
      set start [expr {$source == "^" ? 0.0 : 25.0}]
      lappend values [format %.4f [expr {[$path arrival] * 1e9 - $start}]]

      set lines {}
      foreach step [$path pins] {
        if {[regexp {g_stagger\\?\[(\d+)\\?\]\.u_delay} [get_full_name $step] -> line]} {
          lappend lines $line
        }
      }
      if {[llength $lines] == 0} {
        lappend clocks test_clk
      } elseif {$group in $lines} {
        lappend clocks delayed
      } else {
        lappend clocks other
      }
    }
    set arrival($edge) $values
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || $clocks == "other"} {
    puts "LATCH missing clock of $name, paths through [join $clocks { and }]"
    return
  }
  foreach edge {rise fall} {
    puts "LATCH arrival $group $clocks $site $edge [join $arrival($edge)]"
  }
}

sta::find_timing_cmd 1
foreach group {1 2 3} {
  set prefix "u_core.u_clock_reset.g_shift_select\[$group\]"
  foreach input {A B} {
    read_pin $group nor $prefix.u_hold.u_both_low/$input
  }
  foreach input {A0 A1} {
    read_pin $group mux $prefix.u_mux.u_cell/$input
  }
}
puts "LATCH done"
