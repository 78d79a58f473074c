# Juazeiro-PSD detailed route

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $build/groute/$design.odb
set block [ord::get_db_block]
set directory $build/route
file mkdir $directory
read_modes 1

source $::env(RC_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# route only a design that global routing could close
if {![grt::have_routes]} {
  fail "the global route checkpoint holds no routes"
}
set file [open $build/groute/summary.txt]
array set global [read $file]
close $file
if {$global(overflow) > $::env(ROUTE_OVERFLOW_LIMIT)} {
  fail "global route left an overflow of $global(overflow), over $::env(ROUTE_OVERFLOW_LIMIT)"
}
if {$global(setup_ns) < $::env(ROUTE_SETUP_LIMIT)} {
  fail "setup at global route is $global(setup_ns) ns, below $::env(ROUTE_SETUP_LIMIT) ns"
}
puts "Global route: overflow $global(overflow), setup $global(setup_ns) ns"

# keep one pin a port, on its bond pad
# place_io_terminals gives each port a pin on its bond pad and a second on the pad cell's
# edge beneath it, and the detailed router stops on a port with two (DRT-0302).
set removed 0
foreach bterm [$block getBTerms] {
  set pins [lsort -command {apply {{a b} {
    set area_a 0
    set area_b 0
    foreach box [$a getBoxes] { incr area_a [expr {[$box getDX] * [$box getDY]}] }
    foreach box [$b getBoxes] { incr area_b [expr {[$box getDX] * [$box getDY]}] }
    expr {$area_b > $area_a ? 1 : ($area_b < $area_a ? -1 : 0)}
  }}} [$bterm getBPins]]
  foreach pin [lrange $pins 1 end] {
    odb::dbBPin_destroy $pin
    incr removed
  }
}
puts "Port pins removed: $removed"

# Fill the rows before routing, which keeps the fill clean of the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect

# detailed route
detailed_route -output_drc $directory/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
write_db $directory/routed.odb

# repair antennas, each round routed again
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
  if {[check_antennas -report_file $directory/antennas.rpt] == 0} {
    break
  }
  # clear the fill so that the diodes find room
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $directory/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  filler_placement $::env(FILL_CELLS)
}
global_connect

# write the database before extraction, which drops the router's patches
write_db $directory/$design.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/IHP_rcx_patterns.rules
report_scenes "after detailed route"
report_timing_files $directory
report_clocks
report_cells

# route violations left
set violations 0
if {[file exists $directory/drc.rpt]} {
  set file [open $directory/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "Detailed route: $violations violations"

