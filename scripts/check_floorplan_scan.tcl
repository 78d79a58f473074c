# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/juazeiro/scan/juazeiro.odb"}]
set chain_report [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$root/build/juazeiro/scan/chains.rpt"}]
set settings_file $root/flow/settings.mk

set failures 0
proc result {name passed message} {
  global failures
  puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $message]
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts "floorplan and scan check: $failures failed"
  exit [expr {$failures > 0}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# read the flow settings
set settings {}
if {[catch {open $settings_file} file]} {
  result settings 0 "cannot read $settings_file"
} else {
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([A-Z_]+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
}

if {![file exists $database]} {
  result database 0 "no database at $database"
  finish
}
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros $inst
  }
}

# utilisation: standard cells without fill, decap and tap, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set type [$master getType]
  if {$type == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
            && ![regexp {fill|decap|tap} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "%.1f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2, limit 52%%)" \
  $utilisation [expr {$cell_area / $um / $um / 1e6}] [expr {$macro_area / $um / $um / 1e6}] [expr {$core_area / $um / $um / 1e6}]]

# The 52% holds for the stitched placement, before the clock tree and hold cells are added.
# CHECK_UTILISATION=report prints the figure of a later database without judging it.
if {[info exists ::env(CHECK_UTILISATION)] && $::env(CHECK_UTILISATION) == "report"} {
  puts [format "%-4s %-12s %s" INFO utilisation "$figure, not judged after placement"]
} else {
  result utilisation [expr {$utilisation <= 52.0}] $figure
}

# halos: a hard blockage around each macro, clear of standard cells
set halo [expr {round([dict get $settings MACRO_HALO] * $um)}]
set missing {}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set want [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {![$blockage isSoft] && [$blocked xMin] <= [lindex $want 0] && [$blocked yMin] <= [lindex $want 1]
        && [$blocked xMax] >= [lindex $want 2] && [$blocked yMax] >= [lindex $want 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing [plain [$inst getName]]
  }
  lappend boxes $want
}

# Count cells inside the halos only once they are legalised, since global placement
# may leave cells over a blockage that detailed placement then clears.
set legal 1
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_x [[lindex $rows 0] getOrigin]
set counted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE" || ![$inst isPlaced]} {
    continue
  }
  if {([lindex [$inst getLocation] 0] - [lindex $row_x 0]) % $site_width} {
    set legal 0
    break
  }
  if {[incr counted] > 2000} {
    break
  }
}

# Fill, decap and antenna cells of the finished layout may sit in a halo.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach want $boxes {
    lassign $want x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr intruders
    }
  }
}
set placement [expr {$legal ? "legalised" : "not legalised, so not judged"}]
result halos [expr {![llength $missing] && (!$legal || !$intruders)}] \
  "[llength $macros] macros, [dict get $settings MACRO_HALO] um hard halos missing on [llength $missing] [lrange $missing 0 2], $intruders cell centres inside ($placement)"

# pads: the side of each and the order of the pad row
set plan(south) {
  adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]
  IOVDD IOVSS
  adc_data[8] adc_data[9] adc_data[10] adc_data[11] adc_data[12] adc_data[13] adc_data[14] adc_data[15]
  adc_clk adc_frame VDD VSS
  evt_data[0] evt_data[1] evt_data[2] evt_data[3] IOVSS IOVDD
  evt_data[4] evt_data[5] evt_data[6] evt_data[7] evt_valid evt_clk evt_ready
}
set plan(north) {core_clk rst_n veto ts_sync busy VDD VDD VDD VSS VSS VSS IOVDD IOVDD IOVSS IOVSS}
set plan(west) {ring_clk ring_din ring_load ring_dout VDD VSS IOVDD IOVSS}
set plan(east) {test_clk test_mode scan_en VDD VSS IOVDD IOVSS}
set supply_of {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach side {south north west east} {
  set found($side) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  if {[dict exists $supply_of $master]} {
    set token [dict get $supply_of $master]
  } else {
    set token ""
    set pad [$inst findITerm pad]
    if {$pad != "NULL" && [$pad getNet] != "NULL"} {
      foreach bterm [[$pad getNet] getBTerms] {
        set token [$bterm getName]
      }
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  lappend found($side) [list [expr {$side in {south north} ? $x : $y}] $token]
}
foreach side {south north west east} {
  set tokens [lmap pad [lsort -integer -index 0 $found($side)] {lindex $pad 1}]
  if {$side == "south"} {
    set passed [expr {[join $tokens " "] eq [join $plan(south) " "]}]
    set rule "in the plan's order"
  } else {
    set passed [expr {[lsort $tokens] eq [lsort $plan($side)]}]
    set rule "the plan's pads"
  }
  result pads_$side $passed "[llength $tokens] pads, $rule: [join $tokens { }]"
}

# macros: orientation and the side their pins face
proc pins_face {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "down" : "up"}]
}

set tables {}
foreach inst $macros {
  if {[[$inst getMaster] getName] == "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    lappend tables [list [[$inst getBBox] yMin] $inst]
  }
}
set tables [lsort -integer -index 0 $tables]
set table_middle [expr {[llength $tables] ? ([lindex $tables 0 0] + [lindex $tables end 0]) / 2.0 : 0}]
foreach inst $macros {
  set name [plain [$inst getName]]
  switch -glob -- "[[$inst getMaster] getName] $name" {
    "RM_IHPSG13_2P_512x16* *raw*" { set want {R0 down} }
    "RM_IHPSG13_2P_512x16* *difference*" { set want {MX up} }
    "RM_IHPSG13_1P_256x64*" { set want {MX up} }
    "RM_IHPSG13_1P_512x32*" {
      set want [expr {[[$inst getBBox] yMin] < $table_middle ? {MX up} : {R0 down}}]
    }
    default { set want {unknown unknown} }
  }
  set have [list [$inst getOrient] [pins_face $inst]]
  result macro [expr {$have eq $want}] "$name [lindex $have 0], pins face [lindex $have 1] (plan: [lindex $want 0], [lindex $want 1])"
}

proc box_distance {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {$dx + $dy}]
}

# clock pads: a row within reach of each clock pad's core-side pin and, once the tree is built,
# one buffer there
set reach [expr {round([dict get $settings CLOCK_PAD_REACH] * $um)}]
set clock_ports [exec python3 -c {import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))} $root/design.json]
foreach port $clock_ports {
  set pad NULL
  set bterm [$block findBTerm $port]
  if {$bterm != "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_IOPadIn* [[[$iterm getInst] getMaster] getName]]} {
        set pad [$iterm getInst]
      }
    }
  }
  if {$pad == "NULL"} {
    result clock_pad 0 "$port: no input pad"
    continue
  }
  set pin [[$pad findITerm p2c] getBBox]
  set nearest -1
  foreach row $rows {
    set distance [box_distance $pin [$row getBBox]]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  set loads {}
  set buffered 0
  set net [[$pad findITerm p2c] getNet]
  foreach iterm [expr {$net == "NULL" ? {} : [$net getITerms]}] {
    if {[$iterm isInputSignal]} {
      set distance [box_distance $pin [[$iterm getInst] getBBox]]
      set master [[[$iterm getInst] getMaster] getName]
      lappend loads [format "%s %.1f um" $master [expr {double($distance) / $um}]]
      if {[string match sg13g2_buf_* $master]} {
        set buffered 1
        set buffer_distance $distance
      }
    }
  }
  set passed [expr {$nearest <= $reach}]
  set text [format "%s: nearest row %.1f um from the pad pin (reach %s um)" $port [expr {double($nearest) / $um}] \
    [dict get $settings CLOCK_PAD_REACH]]
  if {$buffered} {
    set passed [expr {$passed && [llength $loads] == 1 && $buffer_distance <= $reach}]
    append text ", pad drives [join $loads {, }]"
  }
  result clock_pad $passed $text
}

# chains: walk each from its ADC pad to its scan output mux on the database
proc core_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      foreach side {p2c c2p} {
        set pin [$inst findITerm $side]
        if {$pin != "NULL" && [$pin getNet] != "NULL"} {
          return [$pin getNet]
        }
      }
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the loads of a net, through buffers
# Hold repair puts delay cells on scan paths, so a chain is followed through them too.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] != "NULL"} {
        lappend loads {*}[loads_of [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# the test clock group of a flop, from the mux of clock_reset behind its clock pin
proc group_of {flop} {
  set iterm [$flop findITerm CLK]
  for {set step 0} {$step < 200} {incr step} {
    set net [$iterm getNet]
    if {$net == "NULL" || [set driver [driver_of $net]] == "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    if {[regexp {u_clock_reset\.g_shift_select\[(\d+)\]\.u_mux\.u_cell$} $name -> group]} {
      return $group
    }
    if {[[$inst getMaster] getName] == "sg13g2_IOPadIn"} {
      return [expr {[[[$inst findITerm pad] getNet] getName] == "test_clk" ? 0 : -1}]
    }
    switch -glob -- "[[$inst getMaster] getName] $name" {
      "sg13g2_mux2_2 *u_clock_reset.*" { set iterm [$inst findITerm A1] }
      "sg13g2_slgcp* *" { set iterm [$inst findITerm CLK] }
      "sg13g2_buf* *" - "sg13g2_inv* *" - "sg13g2_dlygate* *" { set iterm [$inst findITerm A] }
      default { return -1 }
    }
  }
  return -1
}

# the nets that scan_en reaches through buffers
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output != "NULL"} {
        lappend nets {*}[buffered_nets $output]
      }
    }
  }
  return $nets
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set scan_enable [core_net scan_en]
set enable_nets [expr {$scan_enable == "NULL" ? {} : [buffered_nets $scan_enable]}]
set stitched 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [core_net "adc_data\[$chain\]"]
  set length 0
  set groups {}
  set problem ""
  set last ""
  while {$problem == ""} {
    set next ""
    set ends 0
    foreach load [loads_of $net] {
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin == "SCD" && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
        if {$next != ""} {
          set problem "forks after [plain [$last getName]]"
        }
        set next $inst
      } elseif {$pin == "A1" && [regexp "g_scan_out\\\[$chain\\\]\\.u_scan_output\\.u_mux\$" [plain [$inst getName]]]} {
        incr ends
      }
    }
    if {$problem != ""} {
      break
    }
    if {$next == ""} {
      if {!$ends} {
        set problem "stops before its scan output"
      }
      break
    }
    incr length
    if {$length > $scan_flops} {
      set problem "loops"
      break
    }
    if {[lsearch -exact $enable_nets [[$next findITerm SCE] getNet]] < 0} {
      set problem "[plain [$next getName]] has SCE off scan_en"
      break
    }
    dict incr groups [group_of $next]
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {$problem == "" && [regexp {(\.first|\.stage\[0\])(\$.*)?$} [plain [$last getName]]]} {
    set problem "ends on a synchroniser's first stage [plain [$last getName]]"
  }
  if {$problem == "" && [dict size $groups] != 1} {
    set problem "crosses groups [dict keys $groups]"
  }
  incr stitched $length
  lappend lengths $length
  set group [expr {[dict size $groups] ? [lindex [dict keys $groups] 0] : "none"}]
  result chain_$chain [expr {$problem == ""}] "$length flops in group $group [expr {$problem == "" ? "" : "but it $problem"}]"
}
result chain_cover [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result balance [expr {$spread <= 10.0}] [format "longest %d, shortest %d, %.1f%% apart (limit 10%%)" $longest $shortest $spread]

# the chain report must tell the same lengths
set reported {}
if {![catch {open $chain_report} file]} {
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s} $line -> chain group length]} {
      lappend reported $length
    }
  }
  close $file
}
result chain_report [expr {$reported eq $lengths}] "$chain_report gives [expr {[llength $reported] ? $reported : "nothing"}]"

# signal routing on Metal1 to Metal5
set top_level 5
set setting ""
set top ""
set level [$block getMaxRoutingLayer]
if {$level > 0} {
  set top [[[ord::get_db_tech] findRoutingLayer $level] getName]
  set setting "the database's top layer $top"
} else {
  foreach key {MAX_ROUTING_LAYER SIGNAL_LAYERS ROUTING_LAYERS} {
    if {[dict exists $settings $key]} {
      set setting "$key = [dict get $settings $key] in flow/settings.mk"
      regexp {(\w+)\s*$} [dict get $settings $key] -> top
    }
  }
  foreach script [glob -nocomplain $root/flow/scripts/*.tcl] {
    set file [open $script]
    if {[regexp {set_routing_layers[^\n]*-signal\s+\S*?(\w+)\s} "[read $file] " -> top]} {
      set setting "set_routing_layers -signal in [file tail $script]"
    }
    close $file
  }
}
set layer [expr {$top == "" ? "NULL" : [[ord::get_db_tech] findLayer $top]}]
set level [expr {$layer == "NULL" ? 99 : [$layer getRoutingLevel]}]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set wire_layer [$decoder getLayer]
    if {$wire_layer != "NULL" && [$wire_layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
result routing [expr {$setting != "" && $level <= $top_level && !$high_wires}] \
  "[expr {$setting == "" ? "no signal layer setting in the database or the flow" : "$setting, top $top"}], $high_wires signal wires above Metal5"

finish
