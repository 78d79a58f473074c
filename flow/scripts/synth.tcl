# Juazeiro-PSD synthesis

yosys -import

set top $::env(TOP)
set directory $::env(BUILD)/synth

# read kit cells and macros as black boxes
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib $lib
}
set cell_lib [lindex $::env(SLOW_LIBS) 0]

# elaborate the RTL
read_slang -j $::env(THREADS) -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# keep every pad, since the pinout is fixed
foreach pattern $::env(SYNTH_KEEP) {
  setattr -set keep 1 t:$pattern
}

# generic synthesis, flat
synth -top $top -flatten -noabc -run :fine
synth -top $top -run fine:check -noabc
chformal -remove
opt_clean -purge

# name each register bit after the signal it holds
splitnets -driver
yosys rename -wire

# map every flop to the scan flop
dfflegalize -cell {$_DFF_PN0_} 01
techmap -map [file dirname [info script]]/scan_flop_map.v
opt_clean

# map the logic without buffers
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set constraints $directory/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -D $::env(CLOCK_PERIOD_PS) -liberty $cell_lib {*}$dont_use -constr $constraints \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
setundef -zero
splitnets
opt_clean -purge

# tie constants, one cell for each pin
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf sg13g2_buf_1 A X
opt_clean

# report
tee -o $directory/check.rpt check -assert -mapped
tee -o $directory/stat.rpt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $directory/$::env(DESIGN).v

# summarise the standard cells
set file [open $directory/stat.rpt]
set report [read $file]
close $file
array set count {cells 0 flops 0 ties 0 buffers 0}
foreach {line number type} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(sg13g2_\w+)$} $report] {
  if {[regexp {^sg13g2_(IOPad|Filler|Corner)} $type]} {
    continue
  }
  incr count(cells) $number
  switch -glob $type {
    sg13g2_sdf* { incr count(flops) $number }
    sg13g2_tie* { incr count(ties) $number }
    sg13g2_buf_* { incr count(buffers) $number }
  }
}
regexp {Chip area for module '\S+': ([0-9.]+)} $report -> area
puts [format "Synthesis: %d cells (%d without tie cells), %d scan flops, %d buffers, cell area %.0f um2" \
  $count(cells) [expr {$count(cells) - $count(ties)}] $count(flops) $count(buffers) $area]
