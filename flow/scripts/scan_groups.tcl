# Juazeiro-PSD stagger groups by region

source [file dirname [info script]]/common.tcl

read_stage place
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# find the four core clock muxes and their nets
set group_count 4
for {set group 0} {$group < $group_count} {incr group} {
  set mux_name "u_core.u_clock_reset.g_core\[$group\].u_mux.u_cell"
  set mux NULL
  foreach inst [$block getInsts] {
    if {[plain [$inst getName]] == $mux_name} {
      set mux $inst
      break
    }
  }
  if {$mux == "NULL"} {
    fail "no core clock mux $mux_name"
  }
  set clock_net($group) [[$mux findITerm X] getNet]
  set clock_mux($group) [plain [$mux getName]]
}

# count the flops behind each clock pin, through clock gates and buffers
proc flops_behind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    sg13g2_sdfrbpq* {
      return 1
    }
    sg13g2_slgcp* - sg13g2_buf* - sg13g2_inv* {
      set output [expr {[string match sg13g2_slgcp* $master] ? "GCLK" : ([string match sg13g2_inv* $master] ? "Y" : "X")}]
      set net [[$inst findITerm $output] getNet]
      if {$net == "NULL"} {
        return 0
      }
      set count 0
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          incr count [flops_behind $load]
        }
      }
      return $count
    }
    default {
      return 0
    }
  }
}

# The movable sinks are the loads of the core clock nets: flops, clock gates with their
# flops, and the macro clock gates of the SRAM wrappers.
set sinks {}
set movable 0
for {set group 0} {$group < $group_count} {incr group} {
  foreach iterm [$clock_net($group) getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set weight [flops_behind $iterm]
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $weight $iterm $group]
    incr movable $weight
  }
}

# flops on the other clocks stay in the group of their own mux
set flop_total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    incr flop_total
  }
}
set fixed [expr {$flop_total - $movable}]
puts "Flops: $flop_total, on the core clocks $movable, on their own clocks $fixed"

# Those fixed flops are the ADC and ring registers in group 0 (west) and the event
# outputs in group 3 (east). Count each side by its clock mux.
set fixed_group(0) 0
set fixed_group(3) 0
foreach mux_name {u_adc_rise u_adc_fall u_ring u_evt} {
  set inst [$block findInst "u_core.u_clock_reset.$mux_name.u_cell"]
  if {$inst == "NULL"} {
    foreach candidate [$block getInsts] {
      if {[plain [$candidate getName]] == "u_core.u_clock_reset.$mux_name.u_cell"} {
        set inst $candidate
      }
    }
  }
  if {$inst == "NULL"} {
    fail "no clock mux u_core.u_clock_reset.$mux_name"
  }
  set count 0
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      incr count [flops_behind $load]
    }
  }
  set side [expr {$mux_name == "u_evt" ? 3 : 0}]
  incr fixed_group($side) $count
}
if {$fixed_group(0) + $fixed_group(3) != $fixed} {
  fail "flops on their own clocks: counted [expr {$fixed_group(0) + $fixed_group(3)}], expected $fixed"
}

# cut the core into four slices, west to east, with a quarter of the flops each
set quarter [expr {double($flop_total) / $group_count}]
set sinks [lsort -integer -index 0 $sinks]
set running $fixed_group(0)
set moved 0
for {set group 0} {$group < $group_count} {incr group} {
  set size($group) [expr {$group == 0 ? $fixed_group(0) : ($group == 3 ? $fixed_group(3) : 0)}]
  set west($group) {}
  set east($group) {}
}
foreach sink $sinks {
  lassign $sink x weight iterm old
  set group [expr {min($group_count - 1, int(($running + $weight / 2.0) / $quarter))}]
  incr running $weight
  incr size($group) $weight
  if {$west($group) == {}} {
    set west($group) $x
  }
  set east($group) $x
  if {$old != $group} {
    $iterm disconnect
    $iterm connect $clock_net($group)
    incr moved
  }
}

# report the groups
file mkdir $build/groups
set report [open $build/groups/groups.rpt w]
puts $report [format "%-6s %-7s %-10s %-10s %s" group flops west_um east_um mux]
for {set group 0} {$group < $group_count} {incr group} {
  set from [expr {$west($group) == {} ? 0 : [um $west($group)]}]
  set to [expr {$east($group) == {} ? 0 : [um $east($group)]}]
  puts $report [format "%-6d %-7d %-10.1f %-10.1f %s" $group $size($group) $from $to $clock_mux($group)]
}
puts $report "moved clock pins: $moved"
close $report
puts [exec cat $build/groups/groups.rpt]

write_db $build/groups/$design.odb
