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

source $::env(RC_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/IHP_rcx_patterns.rules
report_scenes "before the ECO"

# note every cell's master and place, to find what the repair touches
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the extracted wires
remove_fillers
if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
}
if {"hold" in $::env(ECO_REPAIR)} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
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

# timing after the ECO
extract_parasitics -ext_model_file $::env(PLATFORM)/IHP_rcx_patterns.rules
report_scenes "after the ECO"
report_cells
set violations 0
if {[file exists $directory/drc.rpt]} {
  set file [open $directory/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "ECO detailed route: $violations violations"

write_db $::env(ECO_DB_OUT)
