# Slew at every clock network pin in one mode and corner

foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLEW_DESIGN)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

source [file dirname [info script]]/parasitics.tcl
load_parasitics $::env(SLEW_SPEF)

# every pin of every cell in a clock network: tree buffers, gates, muxes and the clock pins
# The two pins of a net from a clock input pad to its one buffer are held to the pad limit,
# which the pad's own output sets; every other pin to the tree's limit.
set limit $::env(SLEW_LIMIT)
set pad_limit $::env(SLEW_PAD_LIMIT)
foreach class {tree pad} {
  set checked($class) 0
  set over($class) 0
  set worst($class) 0.0
  set worst_pin($class) ""
}

proc pad_net {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    return 0
  }
  set driver_cell [get_property [get_cells -of_objects $drivers] ref_name]
  set load_cell [get_property [get_cells -of_objects $loads] ref_name]
  return [expr {[string match sg13g2_IOPadIn* $driver_cell] && [string match sg13g2_buf_* $load_cell]}]
}

# Pins on a port's net carry the board's edge (the input transition, or the 10 pF load
# of evt_clk), which no tree on the chip drives, so they are left out.
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net != "" && [llength [get_ports -quiet -of_objects $net]] > 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew == ""} {
      continue
    }
    set class tree
    set bound $limit
    if {$net != "" && [pad_net $net]} {
      set class pad
      set bound $pad_limit
    }
    incr checked($class)
    if {$slew > $worst($class)} {
      set worst($class) $slew
      set worst_pin($class) [get_full_name $pin]
    }
    if {$slew > $bound} {
      incr over($class)
      if {$over($class) <= 20} {
        puts [format "SLEW over %s %.3f %s" [get_full_name $pin] $slew $class]
      }
    }
  }
}
puts [format "SLEW summary %d %d %.4f %s" $checked(tree) $over(tree) $worst(tree) $worst_pin(tree)]
puts [format "SLEW pads %d %d %.4f %s" $checked(pad) $over(pad) $worst(pad) $worst_pin(pad)]
