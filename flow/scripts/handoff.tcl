# Juazeiro-PSD hand-off views of one corner

source [file dirname [info script]]/common.tcl

# One corner a session, since with several loaded a generated clock's latency mixes them and
# the fast view would get the slow clock-to-output.
set corner $::env(CORNER)
set directory $::env(HANDOFF)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env([string toupper [lindex [split $corner _] 0]]_LIBS) {
  read_liberty $lib
}
read_db $build/final/$design.odb

# functional constraints on the built clock tree
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# the sign-off run's parasitics of this corner
if {$::env(SPEF) != ""} {
  read_spef $::env(SPEF)
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ${design}_$corner $directory/${design}_$corner.lib
puts "Wrote $directory/${design}_$corner.lib"

# abstract once, from the first corner's session
if {$::env(ABSTRACT) == 1} {
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
  puts "Wrote $directory/$design.lef"
}
