# Juazeiro-PSD timing ECO on the routed database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

# one or both corners
set corners $::env(ECO_CORNERS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
protect_clock_cells
set directory [file dirname $::env(ECO_DB_OUT)]
file mkdir $directory

set ::clock_tree_built 1
foreach mode {shift capture func} {
  read_sdc -mode $mode $::env(SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]
}
if {[llength $corners] > 1} {
  event_clock_exceptions
}
set scenes {}
foreach mode {shift capture func} {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS)
  }
}
foreach mode {func shift capture} {
  foreach corner $corners {
    lappend scenes ${mode}_$corner
  }
}
set defined {}
foreach mode {shift capture func} {
  foreach corner $corners {
    lappend defined ${mode}_$corner
  }
}
scene_port_loads $defined

source $::env(RC_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)
# extract, with the capacitance scaled to each corner as sign-off does
# Sign-off reads the rules' capacitance times 1.12 at the slow corner and 0.88 at the fast
# one. Read unscaled, the routed database showed +0.70 ns of setup where sign-off found
# -0.73 ns; scaled and read back from SPEF, -0.90 ns. Each corner's scenes read their own
# SPEF. A separate session extracts: extracted in the session that routed, run eco-2300 read
# +0.115 ns of setup at slow where a fresh session and sign-off read -0.34 and -0.20 ns.
set script_directory [file dirname [info script]]
proc extract {database} {
  exec env EXTRACT_DB=$database EXTRACT_CORNERS=$::corners EXTRACT_PREFIX=$::directory/eco \
    openroad -no_init -no_splash -exit $::script_directory/extract.tcl \
    > $::directory/extract.log 2>@1
}

# Nets that repair makes or changes are estimated from the placement, the rest keep the
# SPEF. Without an estimate the resizer timed its new nets on wire load models, and on the
# ECO trial of pass3's routed database its buffers came out of routing 580 um from their
# loads (3.36 ns of slew at slow where the limit is 2.51 ns, 0.89 ns at SRAM inputs limited
# to 0.60 ns). The clock edits come before the estimate: a delay cell put on a clock net
# with both loaded stopped the session (EST-0104, inconsistent parasitics state).
proc read_parasitics {estimate} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  foreach corner $::corners {
    foreach mode {shift capture func} {
      read_spef -corner ${mode}_$corner $::directory/eco_$corner.spef
    }
  }
}
extract $::env(ECO_DB_IN)
read_parasitics 0
report_scenes [expr {$::env(ECO_REPAIR) == "none" ? "of the ECO's database, extracted afresh" : "before the ECO"}]
if {$::env(ECO_REPAIR) == "none"} {
  # slew and load at the corner, the pads' own pins (board loads) among them
  report_check_types -max_slew -max_capacitance -violators -digits 4 > $directory/electrical_$corners.rpt
  exit
}

# hold at the event clocks, read by a session of each corner alone
# The two-corner session leaves the event clock paths out of hold (event_clock_exceptions).
# Each corner's session lists the endpoints under the hold margin, and each gets delay cells
# right ahead of it, enough for the corner that needs more.
proc event_hold {database} {
  set needed {}
  foreach corner {fast slow} {
    set log $::directory/event_hold_$corner.log
    exec env EVENT_DB=$database EVENT_CORNER=$corner EVENT_SPEF=$::directory/eco_$corner.spef \
      openroad -no_init -no_splash -exit $::script_directory/event_hold.tcl > $log 2>@1
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {EVENT_HOLD_COUNT (\d+)} $text -> count]} {
      fail "no event hold list in $log"
    }
    if {![regexp -line {^EVENT_SETUP (\S+) (\S+)$} $text -> setup_endpoint setup_slack]} {
      fail "no event setup line in $log"
    }
    puts [format "ECO: setup into evt_divided at the %s corner alone %.3f ns (%s)" $corner \
      $setup_slack $setup_endpoint]
    set step [dict get $::env(EVENT_HOLD_STEP) $corner]
    foreach {- endpoint slack} [regexp -all -inline -line {^EVENT_HOLD (\S+) (\S+)$} $text] {
      set cells [expr {int(ceil(($::env(HOLD_MARGIN) - $slack) / $step))}]
      if {![dict exists $needed $endpoint] || [dict get $needed $endpoint] < $cells} {
        dict set needed $endpoint $cells
      }
    }
  }
  set added 0
  dict for {endpoint cells} $needed {
    set port [get_ports -quiet $endpoint]
    for {set cell 0} {$cell < $cells} {incr cell} {
      set name event_hold_${added}
      if {$port != ""} {
        delay_pad_input [output_pad $port] $::env(PAD_HOLD_CELL) $name
      } else {
        set pin [get_pins $endpoint]
        insert_buffer -buffer_cell $::env(PAD_HOLD_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_name $name
        [net_driver [[sta::sta_to_db_pin $pin] getNet]] setDoNotTouch 1
      }
      incr added
    }
    puts "ECO: $endpoint gets $cells delay cells for event clock hold"
  }
  return $added
}

# every cell's master and place, to find what a round touches
proc note_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# split the nets whose extracted wires stand near or over their slew or load limit
# repair_design judges each net on its placement estimate, so a routed wire that came out
# longer than the estimate stays over. After the final round of run pass4 an o21ai_1 drove
# 421 um of wire at 2.97 ns of slew at slow (limit 2.51 ns), read so by the same session from
# its SPEF, and the event buffer SRAM's outputs carried up to 71 fF (limit 64 fF). Each such
# net gets a buffer beside its driver, which then drives the wire. The pads' own pins carry
# the board and are judged against their tables (sign-off's macro pin entries); clock nets,
# held nets and port nets are left to their own stages.
proc split_electrical {margin cell prefix} {
  set report $::directory/split_$prefix.rpt
  set slow {}
  foreach scene $::scenes {
    if {[string match *_slow $scene]} {
      lappend slow $scene
    }
  }
  report_check_types -max_slew -max_capacitance -max_count 2000 -digits 4 -scenes $slow > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets {}
  set log {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)$} $line -> name limit value]} {
      continue
    }
    if {$value <= $limit * (1.0 - $margin / 100.0)} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin == "NULL" || $pin == ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] == "pad"} {
      continue
    }
    if {[llength [$net getBTerms]] || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    dict set nets [$net getName] $net
    lappend log "$name $value (limit $limit)"
  }
  set added 0
  foreach net [dict values $nets] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]} {
      lappend log "[plain [$net getName]]: held or undriven, left"
      continue
    }
    lassign [iterm_xy $driver] x y
    if {[[[$driver getInst] getMaster] isBlock]} {
      lassign [nearest_row_point $x $y] x y
    } else {
      lassign [clamp_to_core $x $y] x y
    }
    set name ${prefix}_$added
    insert_buffer -buffer_cell $cell -net [get_nets [plain [$net getName]]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
    lappend log "[plain [$net getName]]: $name beside [plain [[$driver getInst] getName]]"
    incr added
  }
  puts "ECO: $added nets split at their drivers ($prefix, within $margin% of a limit on the extracted wires)"
  puts [join $log \n]
}

# one round of repair, clock trees left as they are
proc repair_round {final} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] == "CLOCK"} {
      $net setDoNotTouch 1
    }
  }

  # repair slew and load, the test mode nets too
  # Case analysis holds test_mode and scan_en in every mode and repair skips a constant net,
  # which left a 3.8 ns slew at the clock mux selects. Lift it in every mode for this repair.
  # The margins keep the routed wires inside the limits: after one round without them, sign-off
  # found 3.18 ns of slew against 2.51 ns at slow and 85 fF on an SRAM output limited to 64 fF
  # (run pass3).
  if {"design" in $::env(ECO_REPAIR)} {
    foreach mode {shift capture func} {
      set_mode $mode
      unset_case_analysis [get_ports {test_mode scan_en}]
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    split_electrical $::env(ECO_SPLIT_MARGIN) $::env(ECO_SPLIT_BUFFER) split_$final
    foreach {mode test enable} {shift 1 1 capture 1 0 func 0 0} {
      set_mode $mode
      set_case_analysis $test [get_ports test_mode]
      set_case_analysis $enable [get_ports scan_en]
    }
  }

  # repair on the extracted wires
  # Buffer removal crashed with incremental routing open (signal 11 in
  # Resizer::estimateSlewsAfterBufferRemoval), so the final rounds skip it.
  if {"setup" in $::env(ECO_REPAIR)} {
    set options {}
    if {$final} {
      lappend options -skip_buffer_removal
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$options -verbose
  }
  if {"hold" in $::env(ECO_REPAIR)} {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
    if {$final} {
      unset_dont_use [get_lib_cells $::env(PAD_HOLD_CELL)]
      event_hold $::directory/round_$final.odb
    }
    set_dont_use $::env(DONT_USE_PLACE)
  }
  detailed_placement

  foreach net [$block getNets] {
    if {[$net getSigType] == "CLOCK"} {
      $net setDoNotTouch 0
    }
  }
}

# repair antennas, each round routed again
proc route_antennas {} {
  for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
    if {[check_antennas -report_file $::directory/antennas.rpt] == 0} {
      break
    }
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::directory/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }
}

remove_fillers
set before [note_cells]
if {$::env(ECO_CLOCKS)} {
  # take the repair buffers off the clock nets
  # Setup repair after the tree put buffers on the clock roots, for the evt_clk port path
  # in shift, and they skewed the core groups by about 0.8 ns in functional mode.
  set names {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {[string match rebuffer* [$inst getName]] && $input != "NULL" && [$input getNet] != "NULL" \
      && [[$input getNet] getSigType] == "CLOCK"} {
      lappend names [$inst getName]
    }
  }
  puts "ECO: repair buffers on clock nets: $names"
  if {[llength $names]} {
    remove_buffers {*}$names
  }

  # Clock latencies are read on this session's extraction of the routed wires. The nets that
  # the delay cells split keep their old wires until the round is routed again, so the
  # latencies after the insertion are not read here; the report sessions read them afresh.

  # delay the rising-edge ADC tree to the falling-edge one
  # The two trees hold 99 and 281 flops, so the ADC port registers on the rising edge were
  # clocked 1.3 ns before those on the falling edge.
  set early [mean_latency [get_pins {u_core.u_adc_capture.g_lane*.rise_bits[0]*/D}] func_slow]
  set late [mean_latency [get_pins {u_core.u_adc_capture.g_lane*.fall_bits[0]*/D}] func_slow]
  set adc_count [expr {max(0, int(round(($late - $early) / $::env(ADC_DELAY_STEP))))}]

  unset_dont_use [get_lib_cells $::env(ADC_DELAY_CELL)]
  delay_mux_input u_core.u_clock_reset.u_adc_rise.u_cell $::env(ADC_DELAY_CELL) $adc_count adc_rise_delay
  puts [format "ECO: ADC port registers at %.3f ns (rising) and %.3f ns (falling), %d delay cells" \
    $early $late $adc_count]

  # delay the ring clock's test input toward the core groups
  # In capture mode the test clock reaches the ring port registers through the ring clock mux
  # and their small tree, 1.50 ns before the mean of the test clock's port registers at slow
  # on run pass4 (2.09 against 3.60 ns; sign-off's port skew limit is 1.5 ns). Cells at the
  # mux's test input move them later in shift and capture mode only; in shift mode they belong
  # to stagger group 0, whose other registers are clocked later too. The functional ring clock
  # keeps its own input.
  delay_mux_input u_core.u_clock_reset.u_ring.u_cell $::env(ADC_DELAY_CELL) $::env(RING_TEST_DELAY) \
    ring_test_delay A1
  puts "ECO: $::env(RING_TEST_DELAY) delay cells at the ring clock mux's test input"
  set_dont_use $::env(DONT_USE_PLACE)

  # delay the earlier core groups to the latest one
  # On the routed and extracted layout of run eco-2300, groups 2 and 3 were clocked 0.4 to
  # 0.5 ns before groups 0 and 1 at slow (2.87, 2.97, 2.48, 2.49 ns).
  puts "ECO: [balance_groups func_slow group_delay_eco]"
}

read_parasitics 1
repair_round 0
puts "ECO: [llength [changed_cells $before]] cells new, resized or moved"

# route every signal net afresh
# Incremental routing on the guides restored from a stored database gave diagonal segments at
# the SRAM and pad pins, which the detailed router refused (DRT-1010), so the first round
# routes the whole design again.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets removed"
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose
detailed_route -output_drc $directory/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
route_antennas

# final rounds on the routed and extracted wires, routing only the nets that they touch
# These stay in the session that routed, so that the router never reads back stored wires.
for {set round 1} {$round <= $::env(ECO_FINAL_ROUNDS)} {incr round} {
  write_db $directory/round_$round.odb
  extract $directory/round_$round.odb
  read_parasitics 1
  report_scenes "routed, before final round $round"
  set before [note_cells]
  global_route -start_incremental
  repair_round $round

  # take the wires off every net of a new, resized or moved cell
  set touched {}
  foreach inst [changed_cells $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO final round $round: [llength [changed_cells $before]] cells new, resized or moved, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_iterations 100 -verbose
  detailed_route -output_drc $directory/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  route_antennas
  file delete $directory/round_$round.odb
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_DB_OUT)

# Timing after the ECO is read in a fresh session (ECO_REPAIR=none).
report_cells
set violations 0
if {[file exists $directory/drc.rpt]} {
  set file [open $directory/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "ECO detailed route: $violations violations"
