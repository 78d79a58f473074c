# Juazeiro-PSD hand-off views read back

source [file dirname [info script]]/common.tcl

set directory $::env(HANDOFF)
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set top $::env(TOP)

# read the abstract and this corner's timing view as an integrator does
if {$::env(READBACK) == "views"} {
  read_lef $::env(TECH_LEF)
  read_lef $directory/$design.lef
  set master [[ord::get_db] findMaster $top]
  if {$master == "NULL"} {
    fail "$design.lef holds no macro $top"
  }
  set lef_pins [lmap pin [$master getMTerms] {$pin getName}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "Readback: $design.lef, $top [expr {[$master getWidth] / $dbu}] x [expr {[$master getHeight] / $dbu}] um, [llength $lef_pins] pins"

  read_liberty $directory/${design}_$corner.lib
  set cell [get_lib_cells -quiet */$top]
  if {[llength $cell] != 1} {
    fail "${design}_$corner.lib holds [llength $cell] cells $top"
  }
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr arcs [get_name [$arc_set to]]
  }
  foreach name $lef_pins {
    set pin [get_lib_pins -quiet */$top/$name]
    if {![llength $pin]} {
      fail "pin $name of $design.lef is not in ${design}_$corner.lib"
    }
    if {[get_property $pin direction] == "output" && ![dict exists $arcs $name]} {
      fail "output $name has no timing arc in ${design}_$corner.lib"
    }
  }
  puts "Readback: ${design}_$corner.lib, [llength [$cell timing_arc_sets]] arc sets on [dict size $arcs] pins, every output timed"

  # place the chip in a board netlist and time its event port
  set buses {}
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
      set width [expr {$bit + 1}]
      if {[dict exists $buses $bus]} {
        set width [expr {max($width, [lindex [dict get $buses $bus] 1])}]
      }
      dict set buses $bus [list $direction $width]
    } else {
      dict set ports [$mterm getName] $direction
    }
  }
  set names [concat [dict keys $ports] [dict keys $buses]]
  set text "module board ([join $names {, }]);\n"
  dict for {name direction} $ports {
    append text "  $direction $name;\n"
  }
  dict for {name bus} $buses {
    lassign $bus direction width
    append text "  $direction \[[expr {$width - 1}]:0\] $name;\n"
  }
  append text "  $top chip ([join [lmap name $names {set _ ".$name\($name\)"}] {, }]);\nendmodule\n"
  set board [file tempfile board_file board.v]
  puts $board $text
  close $board
  read_verilog $board_file
  file delete $board_file
  link_design board
  # A propagated clock takes in the model's internal clock latency, which an ideal one leaves out.
  create_clock -name core_clk -period 8.333 [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set_output_delay 0.0 -clock core_clk [get_ports {evt_data[*] evt_valid evt_clk}]
  set_load 10.0 [get_ports {evt_data[*] evt_valid evt_clk}]
  report_checks -path_delay max -to [get_ports {evt_data[0]}] -digits 3
  set paths [find_timing_paths -path_delay max -to [get_ports {evt_data[*] evt_valid evt_clk}] -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] != 10} {
    fail "the board netlist times [llength $paths] of 10 event port pins"
  }
  puts "Readback: board netlist linked on $design.lef and ${design}_$corner.lib, 10 event port pins timed from core_clk"
  exit 0
}

# time the netlist with this corner's parasitics and the functional constraints
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(HANDOFF_[string toupper $role]_LIBS) {
  read_liberty $lib
}
read_verilog $directory/$design.v
link_design $top
read_sdc $directory/func.sdc
set_propagated_clock [all_clocks]
read_spef $directory/${design}_$corner.spef

# Every net with a load must have parasitics. Unloaded outputs (the tree's dummy loads, unused
# SRAM outputs) have none, and neither have the port nets, whose bond pad sits on the pad.
tee -quiet -variable unannotated {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name == "" || [string match Found* $name] || [string first / $name] < 0} {
    continue
  }
  set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
  if {$net == "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend missing $name
      break
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded nets have no parasitics in ${design}_$corner.spef, first [lrange $missing 0 4]"
}
puts "Readback: $design.v linked, ${design}_$corner.spef covers every loaded net"
puts [format "Readback: func at %s, setup %.3f ns, hold %.3f ns" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
