# Timing setup shared by the stages after the clock tree

set scenes {func_slow func_fast shift_slow shift_fast capture_slow capture_fast}
set scan_inputs {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# read the cells and macros of the slow and fast corners
proc read_corners {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
  }
}

# Hold the divided and forwarded event clocks out of the two-corner session. With both
# corners loaded, their latency takes the slow delays up to the divider at the fast corner
# too, which showed hold misses of 3.7 to 6.9 ns at the event outputs where one corner
# alone shows 1.2 ns. These paths are repaired and reported in single-corner sessions
# (corner_timing.tcl), as sign-off times them. Call this in the functional mode.
# The forwarded clock's latency mixes the corners for setup too: on run pass4's global route
# the two-corner session read evt_data[5] at -0.667 ns against the forwarded clock, setup
# repair took out the delay chains ahead of the event pads, and each corner alone read the
# port with room. Setup to the forwarded clock is therefore read in single-corner sessions.
# The same holds for setup to the divided clock: a two-corner session on run pass12's tree
# stage timed the event output registers' clock at slow with the fast corner's delays up to
# the divider (2.5 ns early), and read -2.47 ns into g_data_hold where the slow corner alone
# read +0.003 ns over the whole design. At global route it read -4.1 ns there, and setup
# repair worked on these paths. Setup to the divided clock is read, and not repaired, in
# single-corner sessions.
proc event_clock_exceptions {} {
  set_false_path -hold -to [get_clocks {evt_divided evt_clk}]
  set_false_path -hold -from [get_clocks evt_divided]
  set_false_path -setup -to [get_clocks {evt_divided evt_clk}]
}

# keep repair off the delay lines' cells
# Setup repair took three of the five delay cells out of the first stagger line to speed the
# shift evt_clk output, which left groups 0 and 1 only 0.83 ns apart at the typical corner.
# Only the delay cells are held: a held clock gate or mux stops repair_design with RSZ-3006
# when it buffers the enable or the test_mode net that drives them.
proc protect_clock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {\.u_cell$} [plain [$inst getName]]] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# keep repair off the clock nets, or release them
# Setup repair after the tree put buffers on the clock roots for the shift evt_clk output,
# which skewed the core groups by 0.8 ns in functional mode.
proc protect_clock_nets {protect} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] == "CLOCK"} {
      $net setDoNotTouch $protect
    }
  }
}

# Read every mode's constraints once, the functional ones last. Later commands apply to the
# last mode read, and the tree builder takes the clocks of the last scene defined, so both
# are functional. A mode's constraints read a second time land in the functional mode, so
# the test modes get their propagated clocks right after their own read. The scenes are
# defined once, before any parasitics are estimated, since the estimate crashes on a scene
# added after it.
proc read_modes {tree_built} {
  set ::clock_tree_built $tree_built
  foreach mode {shift capture func} {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    if {$tree_built || $mode != "func"} {
      set_propagated_clock [all_clocks]
    }
  }
  if {$tree_built} {
    event_clock_exceptions
  }
  set defined {}
  foreach mode {shift capture func} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
    lappend defined ${mode}_slow ${mode}_fast
  }
  set ::defined_scenes $defined
  scene_port_loads $defined
}

# give every scene its mode's port loads
# OpenSTA keeps a port's load for the scene that is the command scene when set_load runs. An
# SDC read before its scenes are defined, or read again after, leaves the board's 10 pF off
# the other scenes' pads: the ECO's fast session read +0.014 ns of functional hold, timing
# evt_data[0] with no load on its pad, where sign-off found -0.178 ns with the load (run
# pass2). Each scene, in the order of definition, is made the command scene in turn and its
# mode's set_load lines are run again, so the last scene defined stays the command scene.
proc scene_port_loads {scenes} {
  foreach scene $scenes {
    set mode [lindex [split $scene _] 0]
    sta::set_cmd_scene [sta::find_scene $scene]
    set_mode $mode
    set file [open $::env(SDC_[string toupper $mode])]
    set lines [lsearch -all -inline -regexp [split [read $file] \n] {^\s*set_load\s}]
    close $file
    if {![llength $lines]} {
      fail "no set_load in the $mode constraints"
    }
    foreach line $lines {
      eval $line
    }
  }
}

# worst slack and total negative slack of each scene
proc report_scenes {title} {
  global scenes
  puts "Slack $title"
  puts [format "  %-14s %10s %10s %10s %10s" scene setup_ns tns_ns hold_ns hold_tns_ns]
  foreach scene $scenes {
    puts [format "  %-14s %10.3f %10.3f %10.3f %10.3f" $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# paths of every scene and the electrical checks, into a stage's folder
proc report_timing_files {directory} {
  global scenes
  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -fields {slew cap input_pins fanout} -digits 3 \
      > $directory/setup_$scene.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end \
      >> $directory/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -fields {slew cap input_pins fanout} -digits 3 \
      > $directory/hold_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end \
      >> $directory/hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/electrical.rpt
}

# skew and latency of the functional clocks at both corners
proc report_clocks {} {
  foreach scene {func_slow func_fast} {
    report_clock_skew -setup -scenes $scene -digits 3
    report_clock_latency -scenes $scene -digits 3
  }
}

# cells, clock and hold buffers, and utilisation
proc report_cells {} {
  set block [ord::get_db_block]
  set cell_count 0
  set cell_area 0.0
  set clock_cells 0
  set hold_cells 0
  set hold_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] == "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {![$master isCore] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set name [plain [$inst getName]]
    if {[regexp {^(clkbuf|clkload|group_delay)} $name]} {
      incr clock_cells
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  puts [format "Cells: %d, area %.0f um2, %d clock tree cells, %d hold cells (%.2f%% of cell area), utilisation %.1f%%" \
    $cell_count $cell_area $clock_cells $hold_cells [expr {100.0 * $hold_area / $cell_area}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# an instance by its name without escapes
proc find_plain {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain [$inst getName]] == $name} {
      return $inst
    }
  }
  fail "no instance $name"
}

# register clock pins behind a clock net, through buffers, inverters and clock gates
proc group_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|slgcp)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend sinks {*}[group_sinks [$output getNet]]
        }
      }
    } elseif {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      lappend sinks "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# mean capture-side clock latency of some flops' D pins at one scene, on the parasitics loaded
proc mean_latency {pins scene} {
  set report $::directory/latency.rpt
  report_checks -scenes $scene -path_delay max -to $pins -group_path_count [llength $pins] \
    -endpoint_path_count 1 -digits 4 > $report
  set file [open $report]
  set paths [read $file]
  close $file
  set total 0.0
  set count 0
  # Each path names its data arrival twice, and the capture clock lies between the two.
  foreach {launch chunk} [split [string map {"data arrival time" \x01} $paths] \x01] {
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $chunk -> value]} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no clock latency found at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# put a chain of cells in front of a clock mux's input: A0 is the functional clock, A1 the test clock
proc delay_mux_input {mux cell count prefix {input A0}} {
  set inst [find_plain $mux]
  for {set index 0} {$index < $count} {incr index} {
    set net [[$inst findITerm $input] getNet]
    insert_buffer -buffer_cell $cell -net [get_nets [plain [$net getName]]] \
      -load_pins [get_pins [plain $mux]/$input] -buffer_name ${prefix}_$index
  }
}

# delay the earlier core groups to the latest one, on the parasitics loaded
# Paths cross the groups in functional mode, so the four group trees must end together. The
# tree stage balances them on placement estimates, which were 0.4 to 0.5 ns off for groups 2
# and 3 once routed (run eco-2300), so the later stages measure and balance again.
proc balance_groups {scene prefix} {
  set latencies {}
  for {set group 0} {$group < 4} {incr group} {
    set mux [find_plain "u_core.u_clock_reset.g_core\[$group\].u_mux.u_cell"]
    set flops [group_sinks [[$mux findITerm X] getNet]]
    set step [expr {max(1, [llength $flops] / $::env(GROUP_SAMPLE))}]
    set pins {}
    for {set index 0} {$index < [llength $flops]} {incr index $step} {
      lappend pins [sta::find_pin [string map {/CLK /D} [lindex $flops $index]]]
    }
    lappend latencies [mean_latency $pins $scene]
  }
  set latest [tcl::mathfunc::max {*}$latencies]
  set counts {}
  for {set group 0} {$group < 4} {incr group} {
    set count [expr {min($::env(GROUP_BALANCE_LIMIT), \
      int(round(($latest - [lindex $latencies $group]) / $::env(GROUP_BALANCE_STEP))))}]
    lappend counts $count
    delay_mux_input "u_core.u_clock_reset.g_core\[$group\].u_mux.u_cell" $::env(GROUP_BALANCE_BUFFER) $count \
      ${prefix}_$group
  }
  return "core group latencies [lmap value $latencies {format %.3f $value}] ns at $scene, delay buffers $counts"
}

# buffer weak clock drivers and long clock wires
# The tree builder buffers from the clock roots down, but clock muxes, clock gates and input
# pads still drove clock wires of 0.4 to 3 mm after it: on run pass2 the test clock's pad
# net held 754 fF (1.98 ns of slew at slow), group 0's mux drove two tree roots at 0.34 ns,
# an SRAM clock gate its SRAM at 0.27 ns and the ADC clock pad two roots at 0.52 ns. Each
# clock net whose slew on the placement estimate passes the target gets a buffer at its
# driver where that is not a buffer, else a repeater max_length toward its far loads.
proc clock_nets {} {
  set nets {}
  foreach mode {shift capture func} {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    set_mode $mode
    set count 0
    foreach pin [get_pins -hierarchical *] {
      if {[sta::is_clock $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net != "NULL"} {
          dict set nets [$net getName] $net
          incr count
        }
      }
    }
    puts "Clock pins in $mode: $count"
  }
  sta::set_cmd_scene [sta::find_scene func_fast]
  set_mode func
  return [dict values $nets]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clamp_to_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin 5000
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# the point nearest to (x, y) on a placement row, in database units
# The rows leave out the macros and their halos. A pad's first clock buffer put at the core's
# edge in front of the pad landed 287 um inside the die on run pass4, below the north SRAM row
# that stands there, and the pad drove that wire at 0.261 ns of slew at slow. The channels
# between the north SRAMs hold no rows either, so on run pass5 the nearest row was still below
# the SRAM row (292 um) and the other pads' buffers moved by under 4 um.
proc nearest_row_point {x y} {
  set margin 5000
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < 2 * $margin} {
      continue
    }
    set px [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin)}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  if {![llength $best]} {
    fail "no placement row"
  }
  return [lrange $best 1 2]
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# the worst slew at a net's loads, in ns, on the parasitics loaded
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [iterm_pin $iterm] slew_max]
      if {$slew != "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc buffer_clock_nets {target max_length buffer pad_buffer prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {$max_length * $dbu}]
  set nets [clock_nets]
  set inserted 0
  set log {}
  # a held delay cell takes no buffer before its input; the cells stay as they are
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  for {set round 0} {$round < 12 && [llength $nets]} {incr round} {
    estimate_parasitics -placement
    set next {}
    foreach net $nets {
      if {[$net isSpecial] || [llength [$net getBTerms]]} {
        continue
      }
      set driver NULL
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$driver == "NULL" || ![llength $loads]} {
        continue
      }
      set master [[$driver getInst] getMaster]
      # the delay lines keep their own cells and wires
      if {[string match sg13g2_dlygate* [$master getName]]} {
        continue
      }
      set slew [net_load_slew $net]
      if {$slew <= $target} {
        continue
      }
      lassign [iterm_xy $driver] dx dy
      set far {}
      set sum_x 0
      set sum_y 0
      set reach 0
      # A repeater of an earlier round is never far: on the first trial of twelve rounds, one
      # that stood just past the limit got another in front of it each round, and chains of up
      # to eleven grew in place at the leaves (0.1 ns each at slow).
      foreach load $loads {
        lassign [iterm_xy $load] lx ly
        set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
        if {[string match ${prefix}_* [plain [[$load getInst] getName]]]} {
          continue
        }
        if {abs($lx - $dx) + abs($ly - $dy) > $limit} {
          lappend far $load
          incr sum_x $lx
          incr sum_y $ly
        }
      }
      # a driver whose loads are all this procedure's buffers has had its buffer: on run pass3
      # the test clock pad, 0.15 ns on its own, got a second one beside the first
      set own 1
      foreach load $loads {
        if {![string match ${prefix}_* [plain [[$load getInst] getName]]]} {
          set own 0
        }
      }
      if {$own} {
        lappend log [format "%s: %.3f ns, its own buffer's input, left" [plain [$net getName]] $slew]
        continue
      }
      if {![string match sg13g2_buf_* [$master getName]] && $reach > 20 * $dbu} {
        # a buffer at the driver takes every load; a pad's, on the row nearest to its pin
        if {[$master isPad]} {
          lassign [nearest_row_point $dx $dy] bx by
        } else {
          lassign [clamp_to_core $dx $dy] bx by
        }
        set pins $loads
        set kind driver
      } elseif {[llength $far]} {
        # a repeater max_length from the driver toward the farthest load takes the far loads
        # around that one
        # Far loads on both sides of the driver once drew the repeater to their centre, where
        # both stayed far, and each round put another repeater there: chains of eleven on a
        # gated clock whose flops lay 900 um apart.
        set farthest [lindex [lsort -real -decreasing -index 0 [lmap load $far {
          lassign [iterm_xy $load] lx ly
          list [expr {abs($lx - $dx) + abs($ly - $dy)}] $lx $ly
        }]] 0]
        lassign $farthest - fx fy
        set cluster {}
        set sum_x 0
        set sum_y 0
        foreach load $far {
          lassign [iterm_xy $load] lx ly
          if {abs($lx - $fx) + abs($ly - $fy) <= $limit} {
            lappend cluster $load
            incr sum_x $lx
            incr sum_y $ly
          }
        }
        set far $cluster
        # a driver smaller than the repeaters takes half the step
        set step $limit
        if {[$master getName] != $buffer} {
          set step [expr {$limit / 2}]
        }
        set cx [expr {$sum_x / [llength $far]}]
        set cy [expr {$sum_y / [llength $far]}]
        # step along a path whose north-south run is clear of the macros
        set column [clear_column $dx $dy $cx $cy]
        set path [list [list $dx $dy] [list $column $dy] [list $column $cy] [list $cx $cy]]
        lassign [nearest_row_point {*}[path_point $path [expr {min($step, [path_length $path])}]]] bx by
        set pins $far
        set kind repeater
      } elseif {[regexp {^sg13g2_buf_\d+$} [$master getName]] && [$master getName] != $buffer
                && ![[$driver getInst] isDoNotTouch]} {
        # a small buffer on a short net is sized up
        [$driver getInst] swapMaster [[ord::get_db] findMaster $buffer]
        lappend log [format "%s: %.3f ns, short, %s sized up" [plain [$net getName]] $slew [plain [[$driver getInst] getName]]]
        lappend next $net
        continue
      } else {
        lappend log [format "%s: %.3f ns, short, left" [plain [$net getName]] $slew]
        continue
      }
      set cell $buffer
      if {[$master isPad]} {
        set cell $pad_buffer
      }
      set name ${prefix}_$inserted
      insert_buffer -buffer_cell $cell -net [get_nets [plain [$net getName]]] \
        -load_pins [lmap iterm $pins {iterm_pin $iterm}] \
        -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      incr inserted
      # the new buffer drives the first load now
      set output [[lindex $pins 0] getNet]
      set inst NULL
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst == "NULL" || [$inst getMaster] != [[ord::get_db] findMaster $cell]} {
        fail "no $cell drives [plain [$output getName]] after insert_buffer"
      }
      $output setSigType CLOCK
      $net setSigType CLOCK
      lappend log [format "%s: %.3f ns, %s %s for %d of %d loads" [plain [$net getName]] $slew $kind \
        [plain [$inst getName]] [llength $pins] [llength $loads]]
      lappend next $net $output
    }
    set nets $next
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "Clock net buffers: $inserted"
  puts [join $log \n]
  return $inserted
}

# the pad cell behind an output port
proc output_pad {port} {
  set name [get_full_name $port]
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] != "NULL" && [[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  fail "no pad on port $name"
}

# add one delay cell ahead of an output pad's input, at the core's edge next to the pad
# The cell is held, since setup repair in a later two-corner session took such cells out.
proc delay_pad_input {pad cell name} {
  set input [$pad findITerm c2p]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [clamp_to_core {*}[iterm_xy $input]] x y
  insert_buffer -buffer_cell $cell -net [get_nets [plain [[$input getNet] getName]]] \
    -load_pins [get_pins [plain [$pad getName]]/c2p] -buffer_name $name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  [net_driver [$input getNet]] setDoNotTouch 1
}

# the instance that drives a net
# insert_buffer appends a number to the name that it is given, so new cells are found so.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "no driver on [$net getName]"
}

proc worst_port_slack {ports scene kind} {
  set worst 1e9
  foreach port [get_ports $ports] {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -to $port] 0]
    if {$path != ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# the same chain of delay cells ahead of every pad of a source-synchronous output port
# The receiver takes all the event outputs on the forwarded evt_clk, so each gets the same
# chain rather than whatever hold repair leaves on it. The chains grow together, a cell at a
# time, while hold at the fast corner is under the target; setup at slow is read after them.
proc event_output_delay {ports cell scene target limit prefix} {
  set pads [lmap port [get_ports $ports] {output_pad $port}]
  set count 0
  set hold [worst_port_slack $ports $scene min]
  if {$hold > 1e6} {
    fail "no hold path to $ports in $scene"
  }
  set log [list [format "start: hold %.3f ns" $hold]]
  while {$hold < $target && $count < $limit} {
    set index 0
    foreach pad $pads {
      delay_pad_input $pad $cell ${prefix}_${index}_$count
      incr index
    }
    incr count
    set hold [worst_port_slack $ports $scene min]
    lappend log [format "%d cells a port: hold %.3f ns" $count $hold]
  }
  puts "Event output delay chains: $count cells a port"
  puts [join $log \n]
  return $count
}

# delay cells ahead of an output pad that hold repair leaves short, at the fast corner alone
# On run pass3 repair_timing -hold left evt_valid at -1.27 ns at fast with the board's 10 pF
# (RSZ-0064, "Unable to repair all hold checks within margin"): its register drives the pad
# and the next scan flop, and repair put no buffer ahead of the pad. Each port whose hold slack
# in the scene is under the margin gets delay cells, one at a time, ahead of its pad's input,
# twelve at most.
proc pad_output_hold {ports cell scene margin prefix} {
  set added 0
  set log {}
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    set pad [output_pad $port]
    set before [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -to $port] 0] slack]
    set slack $before
    set count 0
    while {$slack < $margin && $count < 12} {
      delay_pad_input $pad $cell ${prefix}_$added
      incr added
      incr count
      set slack [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -to $port] 0] slack]
    }
    if {$count} {
      lappend log [format "%s: hold %.3f ns, %d delay cells, %.3f ns" $name $before $count $slack]
    }
  }
  puts "Delay cells ahead of output pads: $added"
  puts [join $log \n]
  return $added
}
