# Hold buffer area against standard cell area

set limit_pct 10.0
set design $::env(HOLD_AREA_DB)

read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold cells, by the flow's naming:
#   hold<N>   every cell that repair_timing -hold inserts, whatever its master
#   any sg13g2_dlygate* cell outside an RTL delay_line, whose cells are named
#   <instance>.g_stage[<n>].u_cell (the stagger lines and the event output delays)
proc hold_cell {name master} {
  if {[regexp {^hold[0-9]+$} $name]} {
    return 1
  }
  if {[string match sg13g2_dlygate* $master] && ![regexp {\.g_stage\[[0-9]+\]\.u_cell$} $name]} {
    return 1
  }
  return 0
}

# Standard cells are the CORE class, less fill, decap, tap and antenna cells.
set cell_area 0.0
set hold_area 0.0
set cell_count 0
set hold_count 0
set rtl_delay_count 0
set placed 0
array set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] != "CORE" || [$master isFiller]} {
    continue
  }
  if {[string match sg13g2_decap* $master_name] || [string match sg13g2_fill* $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[$inst isPlaced]} {
    incr placed
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[hold_cell $name $master_name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    if {![info exists by_master($master_name)]} {
      set by_master($master_name) 0
    }
    incr by_master($master_name)
  } elseif {[string match sg13g2_dlygate* $master_name]} {
    incr rtl_delay_count
  }
}
puts "hold_area: $design, $cell_count standard cells, $placed placed"
if {$cell_count == 0 || $cell_area <= 0.0} {
  puts "FAIL hold_area: no standard cell in $design"
  exit 1
}
if {$placed < $cell_count} {
  puts "FAIL hold_area: [expr {$cell_count - $placed}] standard cells are not placed, so $design is no placed database"
  exit 1
}
puts "hold_area: $rtl_delay_count delay cells of RTL delay lines left out"
foreach master_name [lsort [array names by_master]] {
  puts "hold_area: $by_master($master_name) x $master_name"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d hold cells, %.1f um2 of %.1f um2 standard cell area, %.2f%% (limit under %.0f%%)" \
  $hold_count $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} {
  puts "FAIL hold_area: $figure"
  exit 1
}
puts "PASS hold_area: $figure"
