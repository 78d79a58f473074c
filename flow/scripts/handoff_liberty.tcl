# Juazeiro-PSD timing view of one corner

source [file dirname [info script]]/common.tcl

# One corner a session, since with several loaded a generated clock's latency mixes them and
# the fast view would get the slow clock-to-output.
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set directory $::env(HANDOFF)
foreach lib $::env(HANDOFF_[string toupper $role]_LIBS) {
  read_liberty $lib
}
read_db $build/final/$design.odb

# read the functional constraints on the built clock tree
read_sdc $directory/func.sdc
set_propagated_clock [all_clocks]

# read sign-off's parasitics of this corner
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# write OpenSTA's model
set written $directory/logs/${design}_$corner.model.lib
write_timing_model -library_name ${design}_$corner -cell_name $::env(TOP) $written
puts "Handoff: wrote OpenSTA's model of $corner"

# The model has no arc to an output whose launching clock is generated inside the chip, so
# evt_data and evt_valid come out without timing and evt_clk, generated on its own port, is
# related to itself. These ports get clock-to-output arcs from core_clk, whose rising edges
# launch every edge of the divided clock. They are measured with the derates off, as the
# model's own arcs are, and the busy arc is measured the same way to compare.
set reference core_clk
set event_ports {evt_data[0] evt_data[1] evt_data[2] evt_data[3] evt_data[4] evt_data[5]
                 evt_data[6] evt_data[7] evt_valid evt_clk}
set compared busy
set loads {2 6 10 14 20 30}
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# measure the clock-to-output delay and transition of each port at each load, in ns
proc measure {ports loads} {
  global measured
  array unset measured
  foreach load $loads {
    set_load $load [get_ports $ports]
    sta::find_timing_cmd 1
    foreach name $ports {
      set pin [sta::find_pin $name]
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
        if {$path == "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
          fail "no clocked $edge arrival at $name"
        }
        set launch [[sta::find_clock $clock] time [expr {$mark == "^" ? "rise" : "fall"}]]
        lappend measured($name,cell_$edge) [format %.5f [expr {([$path arrival] - $launch) * 1e9}]]
        lappend measured($name,${edge}_transition) [format %.5f [get_property [get_ports $name] slew_max_$edge]]
      }
    }
  }
}

# compare with the model's busy arc
set file [open $written]
set text [read $file]
close $file
set pattern [format {pin\("%s"\) \{.*?cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $compared]
if {![regexp $pattern $text -> index values]} {
  fail "no cell_rise table of $compared in the written model"
}
set index [lmap value [split $index ,] {string trim $value}]
measure $compared $index
set ours $measured($compared,cell_rise)
set worst 0.0
foreach model_value [split $values ,] our_value $ours {
  set worst [expr {max($worst, abs($model_value - $our_value))}]
}
puts [format "Handoff: $compared cell_rise, model %s, measured %s, largest difference %.3f ns" $values [join $ours ,] $worst]
if {$worst > 0.05} {
  fail "the measured $compared arc differs from the model's by [format %.3f $worst] ns"
}

# replace each event port's pin group
measure $event_ports $loads
set template "  lu_table_template(event_port_load) {\n    variable_1 : total_output_net_capacitance;\n    index_1(\"[join $loads {, }]\");\n  }\n"
set first [string first "  lu_table_template(" $text]
if {$first < 0} {
  fail "no table template in the written model"
}
set text "[string range $text 0 $first-1]$template[string range $text $first end]"
foreach name $event_ports {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    fail "no pin $name in the written model"
  }
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    set character [string index $text $end]
    if {$character == "\{"} {
      incr depth
    } elseif {$character == "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set group "pin(\"$name\") \{\n      direction : output;\n      capacitance : 0.0000;\n      timing() \{\n"
  append group "        related_pin : \"$reference\";\n        timing_type : rising_edge;\n"
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    append group "        $table\(event_port_load) \{\n          values(\"[join $measured($name,$table) ,]\");\n        \}\n"
  }
  append group "      \}\n    \}"
  set text [string replace $text $start $end $group]
}
set view $directory/${design}_$corner.lib
set file [open $view w]
puts -nonewline $file $text
close $file
file delete $written
puts "Handoff: wrote $view with arcs from $reference to [llength $event_ports] event port pins"
