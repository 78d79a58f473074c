# Juazeiro-PSD single-corner timing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

set corner $::env(CORNER)
set libs $::env([string toupper $corner]_LIBS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CORNER_DB_IN)
set directory [file dirname $::env(CORNER_DB_OUT)]

# every mode at this corner alone
set ::clock_tree_built 1
foreach mode {shift capture func} {
  read_sdc -mode $mode $::env(SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]
}
foreach mode {shift capture func} {
  define_scene ${mode}_$corner -mode $mode -liberty $libs
}
scene_port_loads [lmap mode {shift capture func} {set _ ${mode}_$corner}]
set scenes [lmap mode {func shift capture} {set _ ${mode}_$corner}]

source $::env(RC_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)
set parasitics $::env(CORNER_PARASITICS)
# Extracted parasitics are scaled to the corner as sign-off scales them (capacitance times
# 1.12 at slow and 0.88 at fast) and read back from SPEF. Used in the session as extracted,
# run route-pass2 read +1.079 ns of setup at slow, unscaled, where a fresh session that
# scaled the capacitance and read the SPEF back found -1.00 ns on the same database; the
# scaling alone does not account for two nanoseconds.
proc parasitics {} {
  if {$::parasitics == "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM)/IHP_rcx_patterns.rules
    set factor [dict get {slow 1.12 fast 0.88} $::corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set spef [file dirname $::env(CORNER_DB_OUT)]/corner_$::corner.spef
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -$::parasitics
  }
}
parasitics

proc event_port_report {title} {
  puts "Event port, $title"
  report_checks -path_delay min -scenes func_$::corner -to [get_ports {evt_data* evt_valid}] -digits 3 \
    -group_path_count 3 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes func_$::corner -to [get_ports {evt_data* evt_valid evt_clk}] -digits 3 \
    -group_path_count 3 -endpoint_path_count 1 -format end
}
report_scenes "at the $corner corner alone"
event_port_report "before repair"

# repair hold with this corner alone
# The two-corner session leaves the event clock paths out (see event_clock_exceptions), so
# the fast corner repairs them here, with nothing else failing at it.
if {$::env(CORNER_REPAIR) == "hold"} {
  if {$parasitics == "extracted"} {
    fail "hold repair on a routed database belongs to the ECO stage"
  }
  if {$parasitics == "global_routing"} {
    global_route -start_incremental
  }
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  if {$corner == "fast"} {
    unset_dont_use [get_lib_cells $::env(EVENT_DELAY_CELL)]
    event_output_delay {evt_data* evt_valid} $::env(EVENT_DELAY_CELL) func_fast $::env(EVENT_HOLD_TARGET) \
      $::env(EVENT_DELAY_LIMIT) event_delay_[file tail $directory]
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
  if {$corner == "fast"} {
    pad_output_hold [get_ports {evt_data* evt_valid}] $::env(PAD_HOLD_CELL) func_fast $::env(HOLD_MARGIN) pad_hold_[file tail $directory]
  }
  set_dont_use $::env(DONT_USE_PLACE)
  detailed_placement
  if {$parasitics == "global_routing"} {
    global_route -end_incremental -allow_congestion
  }
  tee -quiet -variable placement_log {check_placement -verbose}
  if {[regexp {ERROR|violation} $placement_log]} {
    puts $placement_log
    fail "placement is not legal"
  }
  global_connect
  parasitics
  report_scenes "after hold repair at the $corner corner alone"
  event_port_report "after repair"
}

foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -fields {slew cap input_pins fanout} -digits 3 \
    > $directory/${scene}_setup.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end \
    >> $directory/${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -fields {slew cap input_pins fanout} -digits 3 \
    > $directory/${scene}_hold.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end \
    >> $directory/${scene}_hold.rpt
}
set file [open $directory/corner_$corner.txt w]
foreach scene $scenes {
  puts $file [format "%s setup_ns %.3f hold_ns %.3f" $scene \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
close $file
report_cells

if {$::env(CORNER_DB_OUT) != $::env(CORNER_DB_IN)} {
  write_db $::env(CORNER_DB_OUT)
}
