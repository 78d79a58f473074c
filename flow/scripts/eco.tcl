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
global_route -start_incremental
if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
}
if {"hold" in $::env(ECO_REPAIR)} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
  set_dont_use $::env(DONT_USE_PLACE)
}
detailed_placement

# destroy the wires of every net on a new, resized or moved cell
# The detailed router keeps a net's old wires, so the changed nets are routed afresh.
set changed 0
array set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) == [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      set nets([$net getName]) $net
    }
  }
}
foreach name [array names nets] {
  set wire [$nets($name) getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved, [array size nets] nets to route again"
global_route -end_incremental -allow_congestion

# route the changed nets, then fill
# A round that changed nothing skips the detailed router, whose pin access alone takes
# about 15 minutes on this design.
if {$changed > 0} {
  detailed_route -output_drc $directory/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
} else {
  file delete $directory/drc.rpt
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
