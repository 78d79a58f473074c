# Shared setup for the OpenROAD stages

set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set build $::env(BUILD)

# read the kit views
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# read the previous stage's checkpoint
proc read_stage {stage} {
  read_views
  read_db $::env(BUILD)/$stage/$::env(DESIGN).odb
}

# stop the flow with a message
proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# microns to database units and back
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
