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
# extract, with the capacitance scaled to the corner as sign-off does
# Sign-off reads the rules' capacitance times 1.12 at the slow corner and 0.88 at the fast
# one. Read unscaled, the routed database showed +0.70 ns of setup where sign-off found
# -0.73 ns; scaled and read back from SPEF, -0.90 ns.
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM)/IHP_rcx_patterns.rules
  set factor $::env(ECO_RC_FACTOR)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::directory/eco.spef
  read_spef $::directory/eco.spef
}
extract
report_scenes [expr {$::env(ECO_REPAIR) == "none" ? "of the ECO's database, extracted afresh" : "before the ECO"}]
if {$::env(ECO_REPAIR) == "none"} {
  exit
}

# note every cell's master and place, to find what the repair touches
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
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
  set_dont_use $::env(DONT_USE_PLACE)
  puts [format "ECO: ADC port registers at %.3f ns (rising) and %.3f ns (falling), %d delay cells" \
    $early $late $adc_count]

  # delay the earlier core groups to the latest one
  # On the routed and extracted layout of run eco-2300, groups 2 and 3 were clocked 0.4 to
  # 0.5 ns before groups 0 and 1 at slow (2.87, 2.97, 2.48, 2.49 ns).
  puts "ECO: [balance_groups func_slow group_delay_eco]"
}

# keep repair off the clock trees
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# repair slew and load, the test mode nets too
# Case analysis holds test_mode and scan_en in every mode and repair skips a constant net,
# which left a 3.8 ns slew at the clock mux selects. Lift it in every mode for this repair.
# Only the first session does: after its routing, sign-off found 3.4 ns of slew at slow and
# 99 fF on an SRAM output limited to 64 fF (run pass2), but a round of this repair, setup and
# hold at slow on that result, routed again, read -0.865 ns of setup (run eco-extra).
if {"design" in $::env(ECO_REPAIR)} {
  foreach mode {shift capture func} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  repair_design
  foreach {mode test enable} {shift 1 1 capture 1 0 func 0 0} {
    set_mode $mode
    set_case_analysis $test [get_ports test_mode]
    set_case_analysis $enable [get_ports scan_en]
  }
}

# repair on the extracted wires
if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
if {"hold" in $::env(ECO_REPAIR)} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
  if {$corners == "fast"} {
    pad_output_hold [get_ports {evt_data* evt_valid}] $::env(PAD_HOLD_CELL) func_fast $::env(HOLD_MARGIN) pad_hold_eco
  }
  set_dont_use $::env(DONT_USE_PLACE)
}
detailed_placement
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) != [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "ECO: $changed cells new, resized or moved"

foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK"} {
    $net setDoNotTouch 0
  }
}

# a round without routing leaves the rows unfilled for the next round
if {!$::env(ECO_ROUTE)} {
  write_db $::env(ECO_DB_OUT)
  exit
}

# route every signal net afresh
# Incremental routing on the restored guides gave diagonal segments at the SRAM pins, which
# the detailed router refuses (DRT-1010), so the round routes the whole design again.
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

# repair antennas, each round routed again
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
  if {[check_antennas -report_file $directory/antennas.rpt] == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $directory/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect

# write the database before any extraction, which drops the router's patches
write_db $::env(ECO_DB_OUT)

# Timing after the ECO is read in a fresh session (ECO_REPAIR=none): extracted in this
# session after the new routing, run eco-2300 read +0.115 ns of setup at slow where a fresh
# session on the same database, and sign-off, read -0.34 and -0.20 ns.
report_cells
set violations 0
if {[file exists $directory/drc.rpt]} {
  set file [open $directory/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "ECO detailed route: $violations violations"
