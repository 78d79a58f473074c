# Juazeiro-PSD parasitics of a routed database, one SPEF a corner

source [file dirname [info script]]/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(EXTRACT_DB)

# scale the capacitance to each corner as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/IHP_rcx_patterns.rules
set applied 1.0
foreach corner $::env(EXTRACT_CORNERS) {
  set factor $::env([string toupper $corner]_RC_FACTOR)
  adjust_rc -cc_factor [expr {$factor / $applied}] -gndc_factor [expr {$factor / $applied}]
  set applied $factor
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
  puts "Wrote $::env(EXTRACT_PREFIX)_$corner.spef"
}
