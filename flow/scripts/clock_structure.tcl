# Juazeiro-PSD clock structure

# macro outlines less a micron, in database units
proc macro_boxes {} {
  set boxes {}
  set inset [dbu 1]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }
  return $boxes
}

# whether a wire can join two points with its vertical run clear of every macro
# The SRAMs block Metal1 to Metal4 and leave Metal5, which runs east to west, so a clock wire
# can pass over a macro from west to east but must go round it from south to north.
proc reachable {ax ay bx by} {
  set low_y [expr {min($ay, $by)}]
  set high_y [expr {max($ay, $by)}]
  set low_x [expr {min($ax, $bx)}]
  set high_x [expr {max($ax, $bx)}]
  set spans {}
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 > $low_y && $y0 < $high_y && $x1 >= $low_x && $x0 <= $high_x} {
      lappend spans [list $x0 $x1]
    }
  }
  set x $low_x
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $x} {
      return 1
    }
    set x [expr {max($x, $x1 + 1)}]
    if {$x > $high_x} {
      return 0
    }
  }
  return [expr {$x <= $high_x}]
}

# a clear x for the vertical run between two points, nearest to the first
proc clear_column {ax ay bx by} {
  set step [dbu 1]
  for {set offset 0} {$offset < [dbu 1500]} {incr offset $step} {
    foreach x [list [expr {$ax + $offset}] [expr {$ax - $offset}]] {
      if {[reachable $x $ay $x $by]} {
        return $x
      }
    }
  }
  fail "no clear column from ([um $ax], [um $ay]) to ([um $bx], [um $by])"
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a pin's location, moved out of its own macro to the nearest edge
proc clock_xy {iterm} {
  lassign [iterm_xy $iterm] x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] != "BLOCK"} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set outside [dbu 2]
  set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
    west { set x [expr {[$box xMin] - $outside}] }
    east { set x [expr {[$box xMax] + $outside}] }
    south { set y [expr {[$box yMin] - $outside}] }
    north { set y [expr {[$box yMax] + $outside}] }
  }
  return [list $x $y]
}

# clock nets with more than one load and a load that the driver cannot reach straight
proc spanning_nets {nets} {
  set found {}
  foreach net $nets {
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver [net_driver_iterm $net]
    set loads [net_load_iterms $net]
    if {$driver == "NULL" || [llength $loads] < 2} {
      continue
    }
    lassign [clock_xy $driver] dx dy
    set across {}
    foreach load $loads {
      lassign [clock_xy $load] lx ly
      if {![reachable $dx $dy $lx $ly]} {
        lappend across $load
      }
    }
    if {[llength $across]} {
      lappend found [list $net $across]
    }
  }
  return $found
}

# the mean location of some pins
proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [clock_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# a placement point for a buffer that reaches all of its loads
proc buffer_point {loads} {
  lassign [centroid $loads] cx cy
  lassign [nearest_row_point $cx $cy] bx by
  set reaches 1
  foreach load $loads {
    lassign [clock_xy $load] lx ly
    if {![reachable $bx $by $lx $ly]} {
      set reaches 0
    }
  }
  if {$reaches} {
    return [list $bx $by]
  }
  set best {}
  foreach load $loads {
    lassign [clock_xy $load] lx ly
    set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $lx $ly]
    }
  }
  return [nearest_row_point {*}[lrange $best 1 2]]
}

# a buffer at a location that takes some loads off a net, made in the database
# The resizer's insert_buffer stops on EST-0104 once pins have been moved in the database
# without a new estimate, so the clock structure makes its buffers itself.
proc place_buffer {net loads cell location name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm X] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# give the loads across a macro a driver on their own side
# A tree buffer is cloned on its own input net beside its far loads, so those loads keep their
# depth in the tree, and its input net is judged again in the next round. A driver that can't
# be cloned (a clock mux, a gate or a pad buffer) drives a repeater beside it, whose net goes
# round the macro to a buffer beside the far loads.
proc split_spanning_nets {prefix rounds} {
  set block [ord::get_db_block]
  set inserted 0
  set log {}
  set touched {}
  # the delay lines' held cells may change nets here, and are held again after
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set spanning [spanning_nets [clock_nets]]
    if {![llength $spanning]} {
      break
    }
    foreach entry $spanning {
      lassign $entry net across
      set driver [net_driver_iterm $net]
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input_net NULL
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        set input_net [[$inst findITerm A] getNet]
      }
      # A clone hangs on its driver's input net, so that net's driver must be a buffer too: on
      # a clock mux's net, clones left the mux driving two buf_16 inputs at 0.21 ns.
      if {$input_net != "NULL"} {
        set source [net_driver_iterm $input_net]
        if {$source == "NULL" || [llength [$input_net getBTerms]]
            || ![regexp {^sg13g2_(buf|inv)_\d+$} [[[$source getInst] getMaster] getName]]
            || [[$source getInst] isDoNotTouch]} {
          set input_net NULL
        }
      }
      lassign [clock_xy $driver] dx dy
      set pool $across
      while {[llength $pool]} {
        set seed [lindex [lsort -integer -decreasing -index 0 [lmap load $pool {
          lassign [clock_xy $load] lx ly
          list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load
        }]] 0 1]
        lassign [clock_xy $seed] sx sy
        set members {}
        set rest {}
        foreach load $pool {
          lassign [clock_xy $load] lx ly
          if {[reachable $sx $sy $lx $ly]} {
            lappend members $load
          } else {
            lappend rest $load
          }
        }
        set pool $rest
        if {![llength $members]} {
          puts [format "DEBUG seed %s at (%.1f, %.1f) unreachable from itself" [iterm_pin $seed] [um $sx] [um $sy]]
          set members [list $seed]
          set pool [lsearch -all -inline -not -exact $pool $seed]
        }
        set location [buffer_point $members]
        if {$input_net != "NULL" && ![llength $pool] && [llength $members] == [llength [net_load_iterms $net]]} {
          # a buffer whose loads all lie beyond a macro moves to them
          $inst setPlacementStatus PLACED
          $inst setLocation {*}$location
          lappend log [format "%s: all %d loads across a macro, %s moved to them" [plain [$net getName]] \
            [llength $members] [plain [$inst getName]]]
          continue
        }
        set name ${prefix}_$inserted
        incr inserted
        if {$input_net != "NULL"} {
          place_buffer $input_net $members $master $location $name
          lappend touched $input_net
          lappend log [format "%s: %d loads across a macro, clone %s of %s beside them, %d left" [plain [$net getName]] \
            [llength $members] $name [plain [$inst getName]] [llength [net_load_iterms $net]]]
        } else {
          set far [place_buffer $net $members $::env(CTS_ROOT_BUFFER) $location $name]
          set repeater ${prefix}_$inserted
          incr inserted
          place_buffer $net [list [$far findITerm A]] $::env(CTS_ROOT_BUFFER) [nearest_row_point $dx $dy] $repeater
          lappend log [format "%s: %d loads across a macro, repeater %s beside %s and buffer %s beside them" \
            [plain [$net getName]] [llength $members] $repeater [plain [$inst getName]] $name]
        }
      }
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  # size up the drivers whose nets now reach clones beyond a macro
  set sized 0
  set strong [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  foreach net [lsort -unique $touched] {
    set driver [net_driver_iterm $net]
    if {$driver != "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]
        && [[$driver getInst] getMaster] != $strong && ![[$driver getInst] isDoNotTouch]} {
      [$driver getInst] swapMaster $strong
      incr sized
    }
  }
  puts "Clock net drivers sized up for their clones: $sized"
  set left [llength [spanning_nets [clock_nets]]]
  puts "Clock nets split at macros: $inserted buffers in $round rounds, $left nets still span a macro"
  puts [join $log \n]
  return $left
}

# buffers between a pad and some loads, through buffers only
proc buffers_between {net ends} {
  set found {}
  foreach load [net_load_iterms $net] {
    if {[lsearch -exact $ends $load] >= 0} {
      continue
    }
    set inst [$load getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      fail "[plain [$net getName]] reaches [plain [$inst getName]] ahead of the clock muxes"
    }
    lappend found $inst
    lappend found {*}[buffers_between [[$inst findITerm X] getNet] $ends]
  }
  return $found
}

# put clock muxes side by side at a point, legalised later
proc gather_cells {insts x y} {
  set offset 0
  foreach inst $insts {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $offset}] $y
    incr offset [expr {[[$inst getMaster] getWidth] + [dbu 0.96]}]
  }
}

# the first row point past the macro in front of a pad, on a clear path toward a target
# The group muxes stand there, so that the group trees start where the core clock leaves the
# macros in front of its pad. Any point further on lengthens the path from the pad to some
# group's far registers.
proc clock_root_point {pad tx ty} {
  lassign [iterm_xy [$pad findITerm p2c]] px py
  lassign [nearest_row_point $px $py] bx by
  set column [clear_column $bx $by $tx $ty]
  set points [list [list $bx $by] [list $column $by] [list $column $ty] [list $tx $ty]]
  set length [path_length $points]
  set gap 0
  for {set distance 0} {$distance <= $length} {incr distance [dbu 2]} {
    lassign [path_point $points $distance] x y
    if {![on_row $x $y]} {
      incr gap [dbu 2]
    } elseif {$gap > [dbu 20]} {
      return [list $x $y]
    }
  }
  return [list $bx $by]
}

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# the core clock from its pad to the group muxes: a buffer at the pad's pin and repeaters on a
# path clear of the macros
# The tree builder balanced the four mux inputs with a wire loop of about 800 um at the root,
# which the group balance buffers then balanced again.
proc core_clock_trunk {pad muxes buffer pad_buffer step prefix} {
  set block [ord::get_db_block]
  set pad_net [[$pad findITerm p2c] getNet]
  set ends [lmap mux $muxes {$mux findITerm A0}]
  set removed [lsort -unique [buffers_between $pad_net $ends]]
  foreach end $ends {
    set old [$end getNet]
    $end disconnect
    $end connect $pad_net
  }
  foreach inst $removed {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output != "NULL" && ![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
  }
  estimate_parasitics -placement

  # buffer at the pad pin, then a repeater beside it
  lassign [iterm_xy [$pad findITerm p2c]] px py
  lassign [nearest_row_point $px $py] bx by
  set first [place_buffer $pad_net $ends $pad_buffer [list $bx $by] ${prefix}_pad]
  set log [list [format "core clock pad buffer at (%.1f, %.1f), %.1f um from the pin, %d tree buffers removed" \
    [um $bx] [um $by] [um [expr {abs($bx - $px) + abs($by - $py)}]] [llength $removed]]]

  # path from the pad buffer to the muxes, with one clear vertical run
  lassign [centroid $ends] mx my
  set column [clear_column $bx $by $mx $my]
  set points [list [list $bx $by] [list $column $by] [list $column $my] [list $mx $my]]
  set length [path_length $points]

  # repeaters on rows along the path, at most a step apart
  set sample [dbu 2]
  set on_row {}
  for {set distance 0} {$distance <= $length} {incr distance $sample} {
    lassign [path_point $points $distance] x y
    if {[on_row $x $y]} {
      lappend on_row [list $distance $x $y]
    }
  }
  set stops {}
  set previous {}
  foreach candidate $on_row {
    if {![llength $stops]} {
      lappend stops $candidate
    } elseif {[lindex $candidate 0] - [lindex $stops end 0] > $step && [llength $previous]
              && [lindex $previous 0] > [lindex $stops end 0]} {
      lappend stops $previous
    }
    set previous $candidate
  }
  set net [[lindex $ends 0] getNet]
  set index 0
  foreach stop $stops {
    lassign $stop distance x y
    if {$length - $distance < [dbu 30] && $index > 0} {
      break
    }
    place_buffer $net $ends $buffer [list $x $y] ${prefix}_$index
    set net [[lindex $ends 0] getNet]
    lappend log [format "trunk repeater %s_%d at (%.1f, %.1f), %.0f um along %.0f um" $prefix $index [um $x] [um $y] \
      [um $distance] [um $length]]
    incr index
  }
  return [join $log \n]
}

proc path_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $span} {
      if {$span == 0} {
        return $from
      }
      return [list [expr {$x0 + ($x1 - $x0) * $distance / $span}] [expr {$y0 + ($y1 - $y0) * $distance / $span}]]
    }
    set distance [expr {$distance - $span}]
  }
  return [lindex $points end]
}

proc on_row {x y} {
  set margin [dbu 5]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] + $margin && $x <= [$box xMax] - $margin} {
      return 1
    }
  }
  return 0
}

# list every clock net that spans a macro, and the clock pads' first buffers
proc report_clock_structure {file} {
  set report [open $file w]
  set spanning [spanning_nets [clock_nets]]
  puts $report "clock nets with more than one load that span a macro: [llength $spanning]"
  foreach entry $spanning {
    lassign $entry net across
    puts $report [format "  %s: %d of %d loads across" [plain [$net getName]] [llength $across] \
      [llength [net_load_iterms $net]]]
  }
  foreach port $::clock_ports {
    set pad NULL
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad [$iterm getInst]
      }
    }
    set pin [$pad findITerm p2c]
    lassign [iterm_xy $pin] px py
    set loads [net_load_iterms [$pin getNet]]
    set text {}
    foreach load $loads {
      lassign [iterm_xy $load] lx ly
      lappend text [format "%s %.1f um" [[[$load getInst] getMaster] getName] [um [expr {abs($lx - $px) + abs($ly - $py)}]]]
    }
    puts $report [format "%s pad drives %d loads: %s" $port [llength $loads] [join $text ", "]]
  }
  close $report
  puts [exec cat $file]
  return [llength $spanning]
}

# write the clock nets as driver and load points, with the core and macro outlines, for the picture
proc write_clock_nets {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set core [$block getCoreArea]
  puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK"} {
      set box [$inst getBBox]
      puts $out "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
  foreach net [clock_nets] {
    set driver [net_driver_iterm $net]
    set loads [net_load_iterms $net]
    if {$driver == "NULL" || ![llength $loads] || [llength [$net getBTerms]]} {
      continue
    }
    set sinks 0
    foreach load $loads {
      if {[regexp {^sg13g2_sdf} [[[$load getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    set kind [expr {$sinks ? "leaf" : ([llength $loads] == 1 ? "repeater" : "tree")}]
    lassign [clock_xy $driver] dx dy
    foreach load $loads {
      lassign [clock_xy $load] lx ly
      puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [um $dx] [um $dy] [um $lx] [um $ly]]
    }
  }
  close $out
}

# hold each clock pad's one buffer at the pad's pin, at its planned size
# The clock pad limit holds for this buffer's input at the pin, and repair had sized the
# core clock's up to a buf_8 and legalisation moved the ADC clock's 14 um away.
proc hold_pad_buffers {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set log {}
  foreach port $::clock_ports {
    set pad NULL
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad [$iterm getInst]
      }
    }
    set pin [$pad findITerm p2c]
    set loads [net_load_iterms [$pin getNet]]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_\d+$} [[$buffer getMaster] getName]]} {
      fail "the $port pad drives [llength $loads] loads, not one buffer"
    }
    if {[$buffer getMaster] != $master} {
      $buffer swapMaster $master
    }
    lassign [iterm_xy $pin] px py
    lassign [nearest_row_point $px $py] bx by
    set x [expr {$bx - [$master getWidth] / 2}]
    set y $by
    unset -nocomplain orient
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$by >= [$box yMin] && $by < [$box yMax] && $bx >= [$box xMin] && $bx <= [$box xMax]} {
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
        set y [$box yMin]
        set orient [$row getOrient]
      }
    }
    $buffer setPlacementStatus PLACED
    if {[info exists orient]} {
      $buffer setOrient $orient
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    lappend log [format "%s pad buffer %s at (%.1f, %.1f)" $port [plain [$buffer getName]] [um $bx] [um $by]]

    # give the small pad buffer a large one beside it unless it already drives one there
    # The test clock's buf_4 drove four repeaters 146 um apart at 0.17 ns on the estimate.
    set output [[$buffer findITerm X] getNet]
    set loads [net_load_iterms $output]
    set follower [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$follower == "NULL" || [[$follower getMaster] getName] != $::env(CTS_ROOT_BUFFER)
        || [um [expr {abs([lindex [iterm_xy [lindex $loads 0]] 0] - $bx) + abs([lindex [iterm_xy [lindex $loads 0]] 1] - $by)}]] > 20} {
      place_buffer $output $loads $::env(CTS_ROOT_BUFFER) [list $x $y] ${port}_pad_follower
      lappend log "$port pad buffer gets a $::env(CTS_ROOT_BUFFER) beside it for [llength $loads] loads"
    }
  }
  return [join $log \n]
}
