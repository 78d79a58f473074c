# Juazeiro-PSD power grid

source [file dirname [info script]]/common.tcl

read_stage floorplan
set block [ord::get_db_block]

# supply nets of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, set off further on the south side to leave room for its widening
set widening [expr {$::env(RING_WIDTH_SOUTH) - $::env(RING_WIDTH)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
  -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
  -core_offsets [list $::env(RING_OFFSET) [expr {$::env(RING_OFFSET) + $widening}] $::env(RING_OFFSET) $::env(RING_OFFSET)]

# rails and stripes over the logic
# Centre each Metal5 line on the middle of a row, clear of both rails. The offset places the
# centre line. A Metal5 line over any part of a rail stops that rail's via stacks to TopMetal1,
# which leaves it fed only at the core edge through up to 2 mm of Metal1.
set row_height 3.78
set m5_offset [expr {$row_height / 2.0}]
set m5_spacing [expr {$row_height - $::env(M5_WIDTH)}]
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $::env(M5_WIDTH) -spacing $m5_spacing \
  -pitch $::env(M5_PITCH) -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -spacing $::env(TM_SPACING) \
  -pitch $::env(TM_PITCH) -offset $::env(TM_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TM2_WIDTH) -spacing $::env(TM_SPACING) \
  -pitch $::env(TM_PITCH) -offset $::env(TM_OFFSET) -extend_to_core_ring

# halve the TopMetal2 pitch over the south band
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TM2_WIDTH) -spacing $::env(TM_SPACING) \
  -pitch $::env(TM_PITCH) -offset [expr {$::env(TM_OFFSET) + $::env(TM_PITCH) / 2.0}] \
  -number_of_straps [expr {int(ceil(($::env(SOUTH_BAND) - $::env(TM_OFFSET)) / $::env(TM_PITCH)))}] \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 across each SRAM's Metal4 supply pins
define_pdn_grid -name sram -macro -cells $::env(MACROS) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(M5_WIDTH) -spacing $m5_spacing \
  -pitch $::env(M5_MACRO_PITCH) -offset $m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# side of the core that a box lies beyond
proc side_of {box} {
  global core
  if {[$box yMax] <= [$core yMin]} {
    return south
  } elseif {[$box yMin] >= [$core yMax]} {
    return north
  } elseif {[$box xMax] <= [$core xMin]} {
    return west
  }
  return east
}

# ring segment of a net along one side of the core
proc ring_segment {net side} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] != "RING"} {
        continue
      }
      set horizontal [expr {[$sbox getDX] > [$sbox getDY]}]
      if {$horizontal == ($side == "south" || $side == "north") && [side_of $sbox] == $side} {
        return $sbox
      }
    }
  }
  fail "no $side ring segment on [$net getName]"
}

# widen the south ring away from the gap between its two nets
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set segment [ring_segment $net south]
  set other [ring_segment [$block findNet [expr {$net_name == "VDD" ? "VSS" : "VDD"}]] south]
  if {[$segment yMin] < [$other yMin]} {
    set y1 [expr {[$segment yMin] - [dbu $widening]}]
    set y2 [$segment yMin]
  } else {
    set y1 [$segment yMax]
    set y2 [expr {[$segment yMax] + [dbu $widening]}]
  }
  odb::dbSBox_create [$segment getSWire] [$segment getTechLayer] [$segment xMin] $y1 [$segment xMax] $y2 RING
}

# array of TopVia2 cuts over the overlap of two boxes
proc top_via {swire x1 y1 x2 y2} {
  global block tech
  set pitch [dbu 1.96]
  set cut [dbu 0.9]
  set enclosure [dbu 0.5]
  set columns [expr {max(1, ($x2 - $x1 - 2 * $enclosure - $cut) / $pitch + 1)}]
  set rows [expr {max(1, ($y2 - $y1 - 2 * $enclosure - $cut) / $pitch + 1)}]
  set name "pad_via_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via == "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viaTop2Array]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

# parts of a via box clear of the net's TopVia2 arrays already there
# On run pass2 a pad strap's array over the ring overlapped the grid's own arrays where core
# TopMetal2 stripes cross the ring, at both east supply pads: cuts merged to 0.9 x 1.8 um and
# cuts 0.06 um apart (TV2.a, TV2.b). The box is cut along the strap's span round each such
# array, 1.1 um clear of its outline (TV2.b asks 1.06 um between cuts, which lie inside both).
proc clear_of_top_vias {net vertical x1 y1 x2 y2} {
  set gap [dbu 1.1]
  set low [expr {$vertical ? $x1 : $y1}]
  set high [expr {$vertical ? $x2 : $y2}]
  set blocked {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via == "NULL" || [[$via getBottomLayer] getName] != "TopMetal1"} {
        continue
      }
      if {[$sbox xMin] < $x2 + $gap && [$sbox xMax] > $x1 - $gap && [$sbox yMin] < $y2 + $gap && [$sbox yMax] > $y1 - $gap} {
        if {$vertical} {
          lappend blocked [list [expr {[$sbox xMin] - $gap}] [expr {[$sbox xMax] + $gap}]]
        } else {
          lappend blocked [list [expr {[$sbox yMin] - $gap}] [expr {[$sbox yMax] + $gap}]]
        }
      }
    }
  }
  set boxes {}
  set start $low
  foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
    lassign $interval a b
    set end [expr {min($a, $high)}]
    if {$end - $start >= [dbu 1.9]} {
      lappend boxes [expr {$vertical ? [list $start $y1 $end $y2] : [list $x1 $start $x2 $end]}]
    }
    set start [expr {max($start, $b)}]
  }
  if {[llength $blocked]} {
    puts "Pad strap via on [$net getName]: [llength $blocked] grid arrays in the way, [llength $boxes] arrays"
  }
  if {![llength $boxes]} {
    fail "no room for a TopVia2 array on [$net getName] at ($x1 $y1 $x2 $y2)"
  }
  return $boxes
}

# pin shape of a pad on one layer, nearest the core
proc pad_pin {inst pin_name layer_name} {
  global core
  set best ""
  foreach geometry [[$inst findITerm $pin_name] getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] != $layer_name} {
      continue
    }
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2) / double([$core dx]) \
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2) / double([$core dy])}]
    if {$best == "" || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  if {$best == ""} {
    fail "[$inst getName] has no $pin_name shape on $layer_name"
  }
  return $best
}

# widest free span along a side for a strap across other-net shapes
proc free_span {low high blocked} {
  set best {}
  set start $low
  foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
    lassign $interval a b
    set end [expr {min($a, $high)}]
    if {$end - $start > 0 && (![llength $best] || $end - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $end]
    }
    set start [expr {max($start, $b)}]
  }
  return $best
}

# join each core supply pad to its ring segment
# The pads' supply pins stop 2 um short of their core edge, so the ring generator finds none to join.
# The VDD pad offers its pin on TopMetal2 and the VSS pad its bus on TopMetal1, nearest the core.
set strap_width [dbu $::env(PAD_STRAP_WIDTH)]
set margin [dbu 10]
set joined 0
foreach {master net_name pin_name pin_layer} {
  sg13g2_IOPadVdd VDD vdd TopMetal2
  sg13g2_IOPadVss VSS vss TopMetal1
} {
  set net [$block findNet $net_name]
  set other_net [$block findNet [expr {$net_name == "VDD" ? "VSS" : "VDD"}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $master} {
      continue
    }
    set side [side_of [$inst getBBox]]
    set vertical [expr {$side == "south" || $side == "north"}]
    set pin [pad_pin $inst $pin_name $pin_layer]
    set ring [ring_segment $net $side]
    set ring_layer [[$ring getTechLayer] getName]
    set other_ring [ring_segment $other_net $side]
    set outer [expr {$side == "south" || $side == "west" ? [$ring yMin] + [$ring xMin] < [$other_ring yMin] + [$other_ring xMin] \
      : [$ring yMax] + [$ring xMax] > [$other_ring yMax] + [$other_ring xMax]}]
    if {$pin_layer != $ring_layer || $outer} {
      set strap_layer $pin_layer
    } else {
      set strap_layer [expr {$pin_layer == "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
    }

    # span across the side, from the pin to the far edge of the ring segment
    switch $side {
      south { set across [list [$pin yMin] [$ring yMax]] }
      north { set across [list [$ring yMin] [$pin yMax]] }
      west { set across [list [$pin xMin] [$ring xMax]] }
      east { set across [list [$ring xMin] [$pin xMax]] }
    }
    lassign $across across_low across_high
    if {$vertical} {
      set along [list [expr {[$pin xMin] + $margin}] [expr {[$pin xMax] - $margin}]]
    } else {
      set along [list [expr {[$pin yMin] + $margin}] [expr {[$pin yMax] - $margin}]]
    }

    # keep clear of the other net on the strap layer
    set spacing [dbu 5]
    set blocked {}
    foreach swire [$other_net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] != $strap_layer} {
          continue
        }
        if {$vertical} {
          set a [$sbox yMin]; set b [$sbox yMax]; set c [$sbox xMin]; set d [$sbox xMax]
        } else {
          set a [$sbox xMin]; set b [$sbox xMax]; set c [$sbox yMin]; set d [$sbox yMax]
        }
        if {$a < $across_high + $spacing && $b > $across_low - $spacing} {
          lappend blocked [list [expr {$c - $spacing}] [expr {$d + $spacing}]]
        }
      }
    }
    set span [free_span {*}$along $blocked]
    if {![llength $span] || [lindex $span 1] - [lindex $span 0] < [dbu 10]} {
      fail "no room for a strap from [$inst getName] to the $side ring"
    }
    lassign $span low high
    if {$high - $low > $strap_width} {
      set low [expr {($low + $high - $strap_width) / 2}]
      set high [expr {$low + $strap_width}]
    }

    # strap, and vias where it changes layer
    set swire [odb::dbSWire_create $net ROUTED]
    if {$vertical} {
      set strap [list $low $across_low $high $across_high]
      set ring_overlap [list $low [$ring yMin] $high [$ring yMax]]
      set pin_overlap [list $low [$pin yMin] $high [$pin yMax]]
    } else {
      set strap [list $across_low $low $across_high $high]
      set ring_overlap [list [$ring xMin] $low [$ring xMax] $high]
      set pin_overlap [list [$pin xMin] $low [$pin xMax] $high]
    }
    odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$strap STRIPE
    if {$strap_layer != $ring_layer} {
      foreach box [clear_of_top_vias $net $vertical {*}$ring_overlap] {
        top_via $swire {*}$box
      }
    }
    if {$strap_layer != $pin_layer} {
      foreach box [clear_of_top_vias $net $vertical {*}$pin_overlap] {
        top_via $swire {*}$box
      }
    }
    puts [format "Pad %s joined to the %s %s ring on %s, %.1f um wide" \
      [$inst getName] $side $net_name $strap_layer [um [expr {$high - $low}]]]
    incr joined
  }
}
if {$joined != 12} {
  fail "joined $joined core supply pads to the ring, expected 12"
}

# measure TopMetal2 spacing where a line wider than 5 um runs beside another for over 50 um (TM2.bR)
set shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] == "TopMetal2"} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set wide [dbu 5]
set run [dbu 50]
set violations 0
for {set i 0} {$i < [llength $shapes]} {incr i} {
  lassign [lindex $shapes $i] ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
    lassign [lindex $shapes $j] bx1 by1 bx2 by2
    set x_gap [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
    set y_gap [expr {max($ay1, $by1) - min($ay2, $by2)}]
    set width [expr {max(min($ax2 - $ax1, $ay2 - $ay1), min($bx2 - $bx1, $by2 - $by1))}]
    if {$x_gap < 0 && $y_gap > 0} {
      set gap $y_gap
      set length [expr {-$x_gap}]
    } elseif {$y_gap < 0 && $x_gap > 0} {
      set gap $x_gap
      set length [expr {-$y_gap}]
    } else {
      continue
    }
    if {$width > $wide && $length > $run && $gap < $wide} {
      puts [format "TopMetal2 lines %.2f um apart over %.1f um at (%.2f, %.2f)" \
        [um $gap] [um $length] [um [expr {max($ax1, $bx1)}]] [um [expr {max($ay1, $by1)}]]]
      incr violations
    }
  }
}
puts "TopMetal2 spacing: [llength $shapes] lines, $violations closer than 5 um"
if {$violations} {
  fail "$violations TopMetal2 spacing violations"
}

# every supply shape connected
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "power grid check on $net_name: $message"
  }
}

write_db $build/pdn/$design.odb
