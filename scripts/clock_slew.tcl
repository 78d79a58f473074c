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
set limit $::env(SLEW_LIMIT)
set checked 0
set over 0
set worst 0.0
set worst_pin ""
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
    incr checked
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        puts [format "SLEW over %s %.3f" [get_full_name $pin] $slew]
      }
    }
  }
}
puts [format "SLEW summary %d %d %.4f %s" $checked $over $worst $worst_pin]
