# Juazeiro-PSD scan stitching

source [file dirname [info script]]/common.tcl

read_stage groups
set block [ord::get_db_block]

# names as written, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

# the net on the core side of the pad that serves a port
proc core_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    fail "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      foreach side {p2c c2p} {
        set core [$inst findITerm $side]
        if {$core != "NULL" && [$core getNet] != "NULL"} {
          return [$core getNet]
        }
      }
    }
  }
  fail "no pad with a core net on port $port"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# walk a clock back through buffers and clock gates to a test clock mux of clock_reset
proc clock_mux_of {iterm} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return NULL
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master == "sg13g2_mux2_2" && [string match *u_clock_reset.* [plain [$inst getName]]]} {
      return $inst
    }
    switch -glob -- $master {
      sg13g2_slgcp* { set iterm [$inst findITerm CLK] }
      sg13g2_buf* - sg13g2_inv* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
      default { return NULL }
    }
  }
  return NULL
}

# the stagger group is the test clock that the mux selects in test mode
proc group_of_mux {mux} {
  global mux_group
  if {[info exists mux_group($mux)]} {
    return $mux_group($mux)
  }
  set iterm [$mux findITerm A1]
  set group -1
  for {set step 0} {$step < 100} {incr step} {
    set driver [driver_of [$iterm getNet]]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {u_clock_reset\.g_shift_select\[(\d+)\]\.u_mux\.u_cell$} $name -> group]} {
      break
    }
    if {$master == "sg13g2_IOPadIn"} {
      if {[[[$inst findITerm pad] getNet] getName] == "test_clk"} {
        set group 0
      }
      break
    }
    if {![string match sg13g2_buf* $master]} {
      break
    }
    set iterm [$inst findITerm A]
  }
  if {$group < 0} {
    fail "no test clock found behind [plain [$mux getName]]"
  }
  set mux_group($mux) $group
  return $group
}

# sort every scan flop into its group
set group_count 4
for {set group 0} {$group < $group_count} {incr group} {
  set members($group) {}
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach flop $flops {
  set mux [clock_mux_of [$flop findITerm CLK]]
  if {$mux == "NULL"} {
    fail "no clock mux found behind [plain [$flop getName]]"
  }
  lappend members([group_of_mux $mux]) $flop
}
puts "Scan flops: [llength $flops]"
for {set group 0} {$group < $group_count} {incr group} {
  puts "Group $group: [llength $members($group)] flops"
}

# synchroniser first stages, which must feed only their second stage
proc first_stage {flop} {
  return [regexp {(\.first|\.stage\[0\])(\$.*)?$} [plain [$flop getName]]]
}

proc second_stage {flop} {
  set net [[$flop findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "D" && [string match sg13g2_sdfrbpq* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# order a group in rows of bands, west to east and back, from the pad row up
set band [dbu 20]
proc order {flops} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Put each second stage right behind its first stage, so that the first stage's output
# reaches only its own second stage, at D and at SCD.
proc pair_synchronisers {ordered} {
  foreach flop $ordered {
    if {![first_stage $flop]} {
      continue
    }
    set second [second_stage $flop]
    set at [lsearch -exact $ordered $second]
    if {$second == "NULL" || $at < 0} {
      continue
    }
    set ordered [lreplace $ordered $at $at]
    set ordered [linsert $ordered [expr {[lsearch -exact $ordered $flop] + 1}] $second]
  }
  return $ordered
}

# two chains a group, split so that no chain ends on a first stage
set chains {}
for {set group 0} {$group < $group_count} {incr group} {
  set ordered [pair_synchronisers [order $members($group)]]
  set split [expr {([llength $ordered] + 1) / 2}]
  while {$split < [llength $ordered] && [first_stage [lindex $ordered [expr {$split - 1}]]]} {
    incr split
  }
  set upper [lrange $ordered $split end]
  while {[llength $upper] > 1 && [first_stage [lindex $upper end]]} {
    set upper [linsert [lrange $upper 0 end-2] end [lindex $upper end] [lindex $upper end-1]]
  }
  lappend chains [list $group [lrange $ordered 0 [expr {$split - 1}]]] [list $group $upper]
}

# find the scan outputs and the enable
set scan_enable [core_net scan_en]
foreach inst [$block getInsts] {
  if {[regexp {g_scan_out\[(\d+)\]\.u_scan_output\.u_mux$} [plain [$inst getName]] -> chain]} {
    set scan_out($chain) $inst
  }
}

# take a pin off its net, and remove a tie cell that then drives nothing
proc release {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return
  }
  $iterm disconnect
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        lappend ties [$other getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && [llength $ties]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# stitch each chain from its ADC pad to its scan output mux
set chain 0
foreach entry $chains {
  lassign $entry group chain_flops
  if {![info exists scan_out($chain)]} {
    fail "no scan output mux for chain $chain"
  }
  set previous [core_net "adc_data\[$chain\]"]
  foreach flop $chain_flops {
    set scd [$flop findITerm SCD]
    release $scd
    $scd connect $previous
    set sce [$flop findITerm SCE]
    release $sce
    $sce connect $scan_enable
    set previous [[$flop findITerm Q] getNet]
    if {$previous == "NULL"} {
      fail "[plain [$flop getName]] has no output net"
    }
  }
  set tail [$scan_out($chain) findITerm A1]
  release $tail
  $tail connect $previous
  incr chain
}

# report each chain and the balance
file mkdir $build/scan
set report [open $build/scan/chains.rpt w]
puts $report [format "%-5s %-5s %-6s %-60s %s" chain group length first last]
set lengths {}
set chain 0
foreach entry $chains {
  lassign $entry group chain_flops
  lappend lengths [llength $chain_flops]
  puts $report [format "%-5d %-5d %-6d %-60s %s" $chain $group [llength $chain_flops] \
    [plain [[lindex $chain_flops 0] getName]] [plain [[lindex $chain_flops end] getName]]]
  incr chain
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts $report [format "balance: longest %d, shortest %d, %.1f%% apart (limit 10%%)" $longest $shortest $spread]

# With two chains a group, chains of different groups can only be as even as the groups.
if {$spread > 10.0} {
  set sizes [lmap group {0 1 2 3} {llength $members($group)}]
  puts $report "unbalanced: two chains a group cannot come within 10% with groups of $sizes flops"
}
close $report
puts [exec cat $build/scan/chains.rpt]

write_db $build/scan/$design.odb
