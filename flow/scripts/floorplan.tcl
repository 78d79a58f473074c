# Juazeiro-PSD floorplan

source [file dirname [info script]]/common.tcl

read_views
read_verilog $build/synth/$design.v
link_design $::env(TOP)
set block [ord::get_db_block]

# find a signal pad by the chip port it serves
proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    fail "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  fail "no pad on port $port"
}

# hand out supply pads of one kind in name order
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
foreach {kind master} $supply_masters {
  set supply($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend supply($kind) [$inst getName]
    }
  }
  set supply($kind) [lsort -dictionary $supply($kind)]
}

proc side_pads {tokens} {
  global supply
  set names {}
  foreach token $tokens {
    if {[info exists supply($token)]} {
      if {![llength $supply($token)]} {
        fail "too few $token pads"
      }
      set supply($token) [lassign $supply($token) name]
      lappend names $name
    } else {
      lappend names [pad_of_port $token]
    }
  }
  return $names
}

# pad order, west to east and south to north
set south {
  adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]
  IOVDD IOVSS
  adc_data[8] adc_data[9] adc_data[10] adc_data[11] adc_data[12] adc_data[13] adc_data[14] adc_data[15]
  adc_clk adc_frame VDD VSS
  evt_data[0] evt_data[1] evt_data[2] evt_data[3] IOVSS IOVDD
  evt_data[4] evt_data[5] evt_data[6] evt_data[7] evt_valid evt_clk evt_ready
}
set north {
  veto ts_sync VDD VSS IOVDD IOVSS core_clk VDD VSS rst_n IOVSS IOVDD VDD VSS busy
}
set west {
  ring_clk ring_din ring_load VDD VSS ring_dout IOVDD IOVSS
}
set east {
  test_clk test_mode VDD VSS scan_en IOVSS IOVDD
}
foreach side {south north west east} {
  set pads($side) [side_pads [set $side]]
}
foreach kind {VDD VSS IOVDD IOVSS} {
  if {[llength $supply($kind)]} {
    fail "$kind pads left without a place: $supply($kind)"
  }
}

# die width from the south row, with a filler after each IOVDD pad that an IOVSS pad follows
# An IOVDD pad right beside an IOVSS pad breaks the kit's contact spacing (Cnt.b) at their common edge.
set pad_ring [expr {$::env(SEAL_RING) + $::env(BOND_PAD) + $::env(PAD_HEIGHT)}]
set south_x {}
set x $pad_ring
set previous ""
foreach name $pads(south) {
  set master [[$block findInst $name] getMaster]
  if {$previous == "sg13g2_IOPadIOVdd" && [$master getName] == "sg13g2_IOPadIOVss"} {
    set x [expr {$x + $::env(PAD_FILLER_WIDTH)}]
  }
  lappend south_x $x
  set x [expr {$x + [um [$master getWidth]]}]
  set previous [$master getName]
}
set die_width [expr {$x + $pad_ring}]
set die_height $::env(DIE_HEIGHT)

# core inside the pad ring, on the cell grid
set core_left [expr {ceil(($pad_ring + $::env(CORE_MARGIN_OTHER)) / 0.48) * 0.48}]
set core_bottom [expr {ceil(($pad_ring + $::env(CORE_MARGIN_SOUTH)) / 3.78) * 3.78}]
set core_right [expr {$core_left + floor(($die_width - 2 * $core_left) / 0.48) * 0.48}]
set core_top [expr {$core_bottom + floor(($die_height - $pad_ring - $::env(CORE_MARGIN_OTHER) - $core_bottom) / 3.78) * 3.78}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_left $core_bottom]

# make the pad rows inside the seal ring and bond pads
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset [expr {$::env(SEAL_RING) + $::env(BOND_PAD)}]

# abut the south row
foreach name $pads(south) x $south_x {
  place_pad -row IO_SOUTH -location $x $name
}

# spread the other rows
place_pads -row IO_NORTH $pads(north)
place_pads -row IO_WEST $pads(west)
place_pads -row IO_EAST $pads(east)

# close the ring
place_corners sg13g2_Corner
place_io_fill -row IO_NORTH {*}$::env(PAD_FILLERS)
place_io_fill -row IO_SOUTH {*}$::env(PAD_FILLERS)
place_io_fill -row IO_WEST {*}$::env(PAD_FILLERS)
place_io_fill -row IO_EAST {*}$::env(PAD_FILLERS)
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$::env(BOND_PAD)}]] \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_io_terminals */pad
remove_io_rows

# check the pad order on each side and list it
proc plain {name} {
  return [string map {\\ ""} $name]
}

set report [open $build/floorplan/pads.rpt w]
foreach side {south north west east} {
  set horizontal [expr {$side == "south" || $side == "north"}]
  set last -1
  foreach name $pads($side) {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set position [expr {$horizontal ? [$box xMin] : [$box yMin]}]
    if {$position <= $last} {
      fail "pad [plain $name] out of order on the $side side"
    }
    set last $position
    puts $report [format "%-6s %8.2f %-20s %s" $side [um $position] [[$inst getMaster] getName] [plain $name]]
  }
  puts "Pads $side: [llength $pads($side)] in order"
}
close $report

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros of one master, and the index that follows a name in their path
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend found $inst
    }
  }
  return $found
}

proc index_in {name pattern} {
  if {![regexp "${pattern}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index]} {
    fail "no $pattern index in $name"
  }
  return $index
}

# place a macro in core coordinates on the manufacturing grid
proc place_at {inst x y orient} {
  global core_left core_bottom
  set x [expr {round(($core_left + $x) / 0.005) * 0.005}]
  set y [expr {round(($core_bottom + $y) / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# six macro columns across the core, four lanes in the west and two table columns in the east,
# with equal channels between them
set line_macros [macros_of RM_IHPSG13_2P_512x16_c2_bm_bist]
set tables [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set buffers [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $line_macros] != 8 || [llength $tables] != 4 || [llength $buffers] != 1} {
  fail "expected 8 delay-line, 4 table and 1 buffer SRAMs, found [llength $line_macros], [llength $tables] and [llength $buffers]"
}
set line_width [um [[[lindex $line_macros 0] getMaster] getWidth]]
set line_height [um [[[lindex $line_macros 0] getMaster] getHeight]]
set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $tables 0] getMaster] getHeight]]
set channel [expr {floor(($core_width - 4 * $line_width - 2 * $table_width) / 5 / 0.005) * 0.005}]
if {$channel < $::env(MIN_CHANNEL)} {
  fail [format "channels of %.2f um between macro columns, under %s um" $channel $::env(MIN_CHANNEL)]
}
puts [format "Channels between macro columns: %.3f um" $channel]

# delay-line SRAMs, one column for each lane and bank: raw row at the top, difference row above the capture band
set lines {}
foreach inst $line_macros {
  set name [$inst getName]
  set lane [index_in $name g_lane]
  set bank [index_in $name g_bank]
  if {[string match *raw* $name]} {
    set kind raw
  } elseif {[string match *difference* $name]} {
    set kind difference
  } else {
    fail "delay-line SRAM $name is neither raw nor difference"
  }
  lappend lines [list $lane $bank $kind $inst]
}
set columns [lsort -unique [lmap line $lines {format "%d %d" [lindex $line 0] [lindex $line 1]}]]
set columns [lsort -integer -index 0 [lsort -integer -index 1 $columns]]
if {[llength $columns] != 4} {
  fail "expected delay-line SRAMs in 4 columns, found [llength $columns]"
}
set column_pitch [expr {$line_width + $channel}]
set macros {}
foreach line $lines {
  lassign $line lane bank kind inst
  set column [lsearch -exact $columns [format "%d %d" $lane $bank]]
  set x [expr {$column * $column_pitch}]
  if {$kind == "raw"} {
    place_at $inst $x [expr {$core_height - $line_height}] R0
    lappend macros [list $inst down]
  } else {
    place_at $inst $x $::env(DIFFERENCE_ROW_Y) MX
    lappend macros [list $inst up]
  }
}

# position tables in two facing rows at the east edge, the upper row flush with the top
set tables [lsort -command {apply {{a b} {expr {[index_in [$a getName] g_table] - [index_in [$b getName] g_table]}}}} $tables]
set table_upper [expr {$core_height - $table_height}]
set table_lower [expr {$table_upper - $::env(TABLE_GAP) - $table_height}]
foreach inst $tables column {0 1 0 1} row {lower lower upper upper} {
  set x [expr {$core_width - (2 - $column) * $table_width - (1 - $column) * $channel}]
  if {$row == "upper"} {
    place_at $inst $x $table_upper R0
    lappend macros [list $inst down]
  } else {
    place_at $inst $x $table_lower MX
    lappend macros [list $inst up]
  }
}

# event buffer at the east edge under the event pads, pins up
set buffer [lindex $buffers 0]
place_at $buffer [expr {$core_width - [um [[$buffer getMaster] getWidth]]}] $::env(BUFFER_Y) MX
lappend macros [list $buffer up]

# set back a macro that stands flush in front of a clock pad's core-side pin
# The pad's first clock buffer must stand at the pin. On run pass6 the north SRAM row stood
# flush in front of the core clock pad and the event buffer in front of the test clock pad, so
# the nearest rows were 290 um away. A set-back of a halo and a minimum row width leaves rows
# between the macro's halo and the core edge in front of the pin.
set clock_ports [exec python3 -c {import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))}]
set core [$block getCoreArea]
set reach [dbu $::env(CLOCK_PAD_REACH)]
foreach port $clock_ports {
  set pad [$block findInst [pad_of_port $port]]
  set pin [[$pad findITerm p2c] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set side [lindex [lsort -integer -stride 2 -index 0 [list \
    [expr {abs($py - [$core yMax])}] north [expr {abs($py - [$core yMin])}] south \
    [expr {abs($px - [$core xMax])}] east [expr {abs($px - [$core xMin])}] west]] 1]
  foreach entry $macros {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    switch $side {
      north { set ahead [expr {$px > [$box xMin] - $reach && $px < [$box xMax] + $reach && [$core yMax] - [$box yMax] < $reach}] }
      south { set ahead [expr {$px > [$box xMin] - $reach && $px < [$box xMax] + $reach && [$box yMin] - [$core yMin] < $reach}] }
      east { set ahead [expr {$py > [$box yMin] - $reach && $py < [$box yMax] + $reach && [$core xMax] - [$box xMax] < $reach}] }
      west { set ahead [expr {$py > [$box yMin] - $reach && $py < [$box yMax] + $reach && [$box xMin] - [$core xMin] < $reach}] }
    }
    if {!$ahead} {
      continue
    }
    set depth [expr {$::env(MACRO_HALO) + $::env(ROW_MIN_WIDTH)}]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x $x0
    set y $y0
    switch $side {
      north { set y [expr {$y - ceil($depth / 3.78) * 3.78}] }
      south { set y [expr {$y + ceil($depth / 3.78) * 3.78}] }
      east { set x [expr {$x - (ceil($depth / 0.48) + 2) * 0.48}] }
      west { set x [expr {$x + (ceil($depth / 0.48) + 2) * 0.48}] }
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [dbu [expr {round($x / 0.005) * 0.005}]] [dbu [expr {round($y / 0.005) * 0.005}]]
    puts [format "Macro %s set back %.2f um from the %s edge in front of the %s pad" \
      [plain [$inst getName]] [expr {abs($x - $x0) + abs($y - $y0)}] $side $port]
  }
}

# check the macros: on the grid, inside the core, flush or a halo clear of its edges, apart,
# and with their pins toward the logic
set core [$block getCoreArea]
set halo [dbu $::env(MACRO_HALO)]
foreach entry $macros {
  lassign $entry inst expected
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % [dbu 0.005]} {
      fail "$name is off the manufacturing grid"
    }
  }
  set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
    [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
  foreach gap $gaps {
    if {$gap < 0} {
      fail "$name lies outside the core"
    }
    if {$gap > 0 && $gap < $halo} {
      fail [format "%s is %.2f um from a core edge, neither flush nor a halo clear" $name [um $gap]]
    }
  }
  foreach other $macros {
    set obox [[lindex $other 0] getBBox]
    if {[lindex $other 0] != $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] \
      && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "$name overlaps [plain [[lindex $other 0] getName]]"
    }
  }
  set pin_y 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pin_count
    }
  }
  set facing [expr {$pin_y / $pin_count < ([$box yMin] + [$box yMax]) / 2.0 ? "down" : "up"}]
  puts [format "Macro %-62s %-3s at core (%8.2f, %8.2f), pins face %s" \
    $name [$inst getOrient] [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box yMin] - [$core yMin]}]] $facing]
  if {$facing != $expected} {
    fail "$name has its pins facing $facing, away from its logic"
  }
  $inst setPlacementStatus FIRM
}

# halos as hard placement blockages
foreach entry $macros {
  set box [[lindex $entry 0] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# soft blockages over the channels between lane columns, from the difference row to the top
for {set column 1} {$column < 4} {incr column} {
  set left [expr {$core_left + $column * $column_pitch - $channel}]
  set blockage [odb::dbBlockage_create $block [dbu $left] [dbu [expr {$core_bottom + $::env(DIFFERENCE_ROW_Y)}]] \
    [dbu [expr {$left + $channel}]] [$core yMax]]
  $blockage setSoft
}

# rows clear of the macros and their halos, without the slivers left in the channels
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

report_design_area
write_db $build/floorplan/$design.odb
