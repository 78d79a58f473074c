# Juazeiro-PSD functional ECO on the final database: the SRAM BIST write and read enables held
# at 0 in both test modes
#
# The frozen RTL gates BIST_EN and BIST_MEN of every SRAM with test_mode, but not the BIST
# write and read enables, which follow two MBIST flops (and so the scan chains) in shift. The
# RTL patch eco/bist_enables.patch gates them in the three SRAM wrappers. Synthesis shares such
# a gate between the wrappers, as it does for BIST_EN, so the layout gets one gate for each
# enable, at the root of the enable's buffer tree beside its MBIST flop:
#   gate = sg13g2_nor2b (A = test_mode, B_N = enable flop), Y = enable & ~test_mode
# The gate drives every buffer of the tree that leads to SRAM pins. Logic of the MBIST that
# reads the enable from the tree's first buffer net moves to the flop's own net, so that it
# keeps the ungated enable, as in the RTL. Everything else stays: the other cells are locked
# while the two gates are legalised, and only the nets whose pins changed are routed again.

source [file dirname [info script]]/common.tcl

read_views
read_db $::env(ECO_BIST_START)
set block [ord::get_db_block]
set directory $build/eco
file mkdir $directory
source $::env(RC_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the SRAM pins of a net, through buffers; below the first net, a load that is neither a
# buffer, an SRAM nor an antenna diode stops the ECO
proc macro_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    } elseif {[is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out != "NULL"} {
        lappend sinks {*}[macro_sinks $out [expr {$depth + 1}]]
      }
    } elseif {$depth > 0 && [[$inst getMaster] getName] != $::env(ANTENNA_CELL)} {
      fail "[plain [$inst getName]] reads the SRAM enable tree on [plain [$net getName]]"
    }
  }
  return $sinks
}

# the first cell ahead of a pin that is not a buffer, and the net it drives
proc root_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver_iterm $net]
    if {$driver == "NULL"} {
      fail "net [plain [$net getName]] has no driver"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# every net that carries test_mode, from its pad through buffers
set pad [$block findInst u_pad_test_mode]
if {$pad == "NULL"} {
  fail "no test_mode pad"
}
set pending [list [[$pad findITerm p2c] getNet]]
set test_nets {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend test_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 13} {
  fail "[llength $macros] SRAMs, not 13"
}

# Global routing state for the incremental route: a full global route of the stored database,
# whose detailed wires stay. Started in this session with no such state, the incremental
# route routed none of the changed nets, and the detailed router left both new nets open at
# their first buffers (sign-off's routing and parasitics checks on run bist1).
remove_fillers
global_route -congestion_iterations 100 -verbose
global_route -start_incremental
set gates {}
set changed_nets {}
foreach {pin suffix} {A_BIST_WEN wen A_BIST_REN ren} {
  # one root for the pin on all 13 SRAMs
  set roots {}
  foreach macro $macros {
    dict set roots [[root_net [$macro findITerm $pin]] getName] 1
  }
  if {[dict size $roots] != 1} {
    fail "$pin of the SRAMs comes from [dict size $roots] nets: [dict keys $roots]"
  }
  set root [$block findNet [lindex [dict keys $roots] 0]]
  set driver [net_driver_iterm $root]
  set flop [$driver getInst]

  # the root's loads that lead to SRAM pins, and the logic on their first nets
  set tree {}
  set moved {}
  set pins 0
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_buffer $inst]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    set sinks [macro_sinks $out 0]
    if {![llength $sinks]} {
      continue
    }
    foreach sink $sinks {
      if {[[$sink getMTerm] getName] != $pin} {
        fail "the $pin tree also drives [plain [[$sink getInst] getName]]/[[$sink getMTerm] getName]"
      }
    }
    incr pins [llength $sinks]
    lappend tree $iterm
    foreach load [$out getITerms] {
      set cell [$load getInst]
      if {[$load isOutputSignal] || [is_buffer $cell] || [[$cell getMaster] isBlock]
          || [[$cell getMaster] getName] == $::env(ANTENNA_CELL)} {
        continue
      }
      lappend moved $load
    }
  }
  if {$pins != 13} {
    fail "the buffers on [plain [$root getName]] lead to $pins $pin pins, not 13"
  }

  # the test_mode net with a load nearest to the flop
  set fx [[$flop getBBox] xMin]
  set fy [[$flop getBBox] yMin]
  set best ""
  set best_distance 1e12
  foreach net $test_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isPad]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $fx) + abs([$box yMin] - $fy)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best == ""} {
    fail "no test_mode net"
  }

  # the gate, beside the flop
  set master [[ord::get_db] findMaster $::env(ECO_BIST_GATE)]
  set gate [odb::dbInst_create $block $master eco_bist_${suffix}_gate]
  set gated [odb::dbNet_create $block eco_bist_$suffix]
  [$gate findITerm A] connect $best
  [$gate findITerm B_N] connect $root
  [$gate findITerm Y] connect $gated
  foreach iterm $tree {
    $iterm disconnect
    $iterm connect $gated
  }
  foreach iterm $moved {
    set old [$iterm getNet]
    dict set changed_nets [$old getName] $old
    $iterm disconnect
    $iterm connect $root
  }
  $gate setLocation {*}[$flop getLocation]
  $gate setPlacementStatus PLACED
  lappend gates $gate
  foreach net [list $root $gated $best] {
    dict set changed_nets [$net getName] $net
  }
  puts [format "ECO BIST: %s gate %s on %s (flop %s), test_mode from %s at %.1f um, %d tree buffers, %d %s pins, %d loads moved to the flop's net: %s" \
    $pin [$gate getName] [plain [$root getName]] [plain [$flop getName]] [plain [$best getName]] [um $best_distance] \
    [llength $tree] $pins $pin [llength $moved] [join [lmap iterm $moved {plain [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]]
}

# legalise the two gates alone
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $gates $inst] >= 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend statuses $inst
  }
}
detailed_placement
foreach inst $statuses {
  $inst setPlacementStatus PLACED
}
foreach gate $gates {
  puts "ECO BIST: [$gate getName] placed at [um [lindex [$gate getLocation] 0]] [um [lindex [$gate getLocation] 1]] um"
}
tee -quiet -variable placement_log {check_placement -verbose}
if {[regexp {ERROR|violation} $placement_log]} {
  puts $placement_log
  fail "placement is not legal"
}

# route the nets whose pins changed
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO BIST: [dict size $changed_nets] nets routed again: [join [lmap net [dict values $changed_nets] {plain [$net getName]}]]"
global_route -end_incremental -congestion_iterations 100 -verbose
detailed_route -output_drc $directory/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# every changed net has wires again
foreach net [dict values $changed_nets] {
  if {[$net getWire] == "NULL"} {
    fail "net [plain [$net getName]] has no wires after the detailed route"
  }
}

# antennas, each round routed again
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
  if {[check_antennas -report_file $directory/antennas.rpt] == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $directory/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
set antennas [check_antennas -report_file $directory/antennas.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
write_db $directory/$design.odb

set violations 0
if {[file exists $directory/drc.rpt]} {
  set file [open $directory/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "ECO BIST detailed route: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
  fail "the ECO's routing left $violations violations and $antennas antenna violations"
}
