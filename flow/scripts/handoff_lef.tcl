# Juazeiro-PSD chip abstract

source [file dirname [info script]]/common.tcl

read_db $build/final/$design.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set view $::env(HANDOFF)/$design.lef
set pad_layer TopMetal2

# find the bond pads of every port
# A supply port has one pin in the database but six bond pads, so the pads are found by net.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "bondpad_70x70"} {
    continue
  }
  set net [[$inst findITerm pad] getNet]
  if {$net == "NULL"} {
    fail "bond pad [$inst getName] is on no net"
  }
  dict lappend bond_pads [$net getName] [$inst getBBox]
}

# write the outline and the pins
set file [open $view w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $file "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
puts $file "MACRO $::env(TOP)\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $::env(TOP) 0 0 ;"
puts $file "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
set openings {}
set pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set net [[$bterm getNet] getName]
  if {![dict exists $bond_pads $net]} {
    fail "port $name has no bond pad"
  }
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} [$bterm getSigType]]
  puts $file "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
  foreach box [dict get $bond_pads $net] {
    puts $file "    PORT\n      LAYER $pad_layer ;"
    puts $file "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;\n    END"
    lappend openings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $file "  END $name"
  incr pins
}

# obstruct every routing layer over the die, and the bond pad layer round the pads
# The pad layer is cut into bands between the pads' lower and upper edges, and each band
# keeps the stretches that no pad covers.
puts $file "  OBS"
set layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  puts $file "    LAYER [$layer getName] ;"
  incr layers
  if {[$layer getName] != $pad_layer} {
    puts $file "      RECT [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
    continue
  }
  set edges [list [$die yMin] [$die yMax]]
  foreach opening $openings {
    lappend edges [lindex $opening 1] [lindex $opening 3]
  }
  set edges [lsort -integer -unique $edges]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set covered {}
    foreach opening $openings {
      lassign $opening x0 y0 x1 y1
      if {$y0 < $high && $y1 > $low} {
        lappend covered [list $x0 $x1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      if {$x0 > $x} {
        puts $file "      RECT [um $x] [um $low] [um $x0] [um $high] ;"
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      puts $file "      RECT [um $x] [um $low] [um [$die xMax]] [um $high] ;"
    }
  }
}
puts $file "  END\nEND $::env(TOP)\n\nEND LIBRARY"
close $file
puts "Handoff: wrote $view, [um [$die dx]] x [um [$die dy]] um, $pins pins on [llength $openings] bond pads, $layers layers obstructed"
