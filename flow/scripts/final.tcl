# Juazeiro-PSD final database

source [file dirname [info script]]/common.tcl

read_stage eco
set block [ord::get_db_block]
set directory $build/final
file mkdir $directory

# tie every supply pin, fill and antenna cells included
# global_connect passes over held cells, which left the event pads' delay chains without
# supply nets on run pass4, so the hold is lifted around it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      lappend loose "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] supply pins on no net, first [lrange $loose 0 4]"
}

# every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
puts "Final: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Leave out cells without function from the netlist. The bond pads have no Liberty view and
# the fill and corner cells no pins.
set physical [concat $::env(FILL_CELLS) $::env(PAD_FILLERS) sg13g2_Corner bondpad_70x70]

write_db $directory/$design.odb
write_def $directory/$design.def
write_verilog -remove_cells $physical $directory/$design.v
