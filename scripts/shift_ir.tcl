# Shift-mode power and static IR drop, fed from the supply pads

set build $::env(SHIFT_IR_BUILD)
set supply_volts 1.2

foreach lib $::env(SHIFT_IR_LIBS) {
  read_liberty $lib
}
read_db $::env(SHIFT_IR_DB)
read_sdc $::env(SHIFT_IR_SDC)

# A clock generated on an output port (evt_clk, which forwards a shift clock in test mode)
# clocks no register. With it defined, OpenSTA's power analysis gave 15.7 W in shift where
# the same layout gives 81.8 mW without it (run pass2), so such clocks are deleted here.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set on_ports 1
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] == ""} {
      set on_ports 0
    }
  }
  if {$on_ports} {
    puts "SHIFT_IR deleted the clock [get_name $clock], generated on a port"
    delete_generated_clock $clock
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/parasitics.tcl
load_parasitics $build/shift.spef

# propagate the clocks only through a built tree
# Before the tree one net drives a whole stagger group, and its slew of several ns
# would inflate every flop's internal power about 2.5 times.
set clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == CLK"]
set largest_fanout 0
foreach net [get_nets -of_objects $clock_pins] {
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  set largest_fanout [expr {max($largest_fanout, $fanout)}]
}
if {$largest_fanout > 200} {
  puts "SHIFT_IR clocks ideal $largest_fanout"
} else {
  set_propagated_clock [all_clocks]
  puts "SHIFT_IR clocks propagated $largest_fanout"
}

# Every scan flop's output toggles once a test clock cycle (activity 1); the
# logic behind the flops takes its activity from them, the clocks from the SDC.
set scan_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "direction == output"]
if {[llength $scan_outputs] == 0} {
  puts "SHIFT_IR error no scan flop outputs"
  exit 1
}
set test_clock [get_clocks test_clk]

# toggle the tester's inputs, but not the clock or the pins that shift holds
# An activity on scan_en or test_mode overrides their case analysis and toggles every
# flop's scan enable, which doubles the flops' power.
set held {test_clk test_mode scan_en}
set tester_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $held [get_name $port]] < 0} {
    lappend tester_inputs $port
  }
}
set_power_activity -input_ports $tester_inputs -activity 0.5 -duty 0.5 -clock $test_clock
set_power_activity -pins $scan_outputs -activity 1.0 -duty 0.5 -clock $test_clock
puts "SHIFT_IR flops [llength $scan_outputs]"
report_power

# leave the pads' own current out of the grid, as sign-off does
set pads 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    incr pads
  }
}
puts "SHIFT_IR unloaded $pads"

# The top layer of a wire on the given layer, or of a via that lands on it;
# empty for any other shape. A strap can meet a pad's pin through a via.
proc shape_on {box layer_name} {
  if {![$box isVia]} {
    set layer [[$box getTechLayer] getName]
    return [expr {$layer == $layer_name ? $layer : ""}]
  }
  set via [$box getBlockVia]
  if {$via == "NULL"} {
    set via [$box getTechVia]
  }
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  return [expr {$layer_name == $bottom || $layer_name == $top ? $top : ""}]
}

# one source a supply pad, where its supply pin meets the net's own wires
proc pad_sources {net_name master pin_name file_name} {
  global block dbu supply_volts
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    puts "SHIFT_IR error no net $net_name"
    exit 1
  }
  set volts [expr {$net_name == "VDD" ? $supply_volts : 0.0}]
  set out [open $file_name w]
  set pads 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $master} {
      continue
    }
    incr pads
    set best ""
    foreach geometry [[$inst findITerm $pin_name] getGeometries] {
      lassign $geometry layer pin
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set top_layer [shape_on $box [$layer getName]]
          if {$top_layer == ""} {
            continue
          }
          set x1 [expr {max([$box xMin], [$pin xMin])}]
          set y1 [expr {max([$box yMin], [$pin yMin])}]
          set x2 [expr {min([$box xMax], [$pin xMax])}]
          set y2 [expr {min([$box yMax], [$pin yMax])}]
          if {$x2 <= $x1 || $y2 <= $y1} {
            continue
          }
          set level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
          set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
          if {$best == "" || $level > [lindex $best 0] || ($level == [lindex $best 0] && $area > [lindex $best 1])} {
            set best [list $level $area $x1 $y1 $x2 $y2 $top_layer]
          }
        }
      }
    }
    set name [string map {\\ ""} [$inst getName]]
    if {$best == ""} {
      puts "SHIFT_IR unjoined $net_name $name"
      continue
    }
    lassign $best level area x1 y1 x2 y2 layer_name
    set x [expr {($x1 + $x2) / 2.0 / $dbu}]
    set y [expr {($y1 + $y2) / 2.0 / $dbu}]
    set size [expr {min($x2 - $x1, $y2 - $y1) / double($dbu)}]
    puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
    puts [format "SHIFT_IR source %s %s %s %.1f %.1f" $net_name $name $layer_name $x $y]
    incr joined
  }
  close $out
  puts "SHIFT_IR pads $net_name $pads $joined"
  if {$joined == 0} {
    puts "SHIFT_IR error no supply pad joins the $net_name grid"
    exit 1
  }
}

# static drop on each rail
foreach {net_name master pin_name} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
  set sources $build/$net_name.sources
  pad_sources $net_name $master $pin_name $sources
  set volts [expr {$net_name == "VDD" ? $supply_volts : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  puts "SHIFT_IR analyse $net_name"
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $build/$net_name.voltage.csv \
    -error_file $build/$net_name.errors.rpt
  puts "SHIFT_IR done $net_name"
}
