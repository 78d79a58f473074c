# Wire parasitics for the project's own timing scripts

# Extract a routed database, estimate a placed one. Prints one PARASITICS line.
proc load_parasitics {spef} {
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] != "NULL"} {
      set routed 1
      break
    }
  }
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "CORE"} {
      set placed [$inst isPlaced]
      break
    }
  }

  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  # The extraction rules hold one corner, so a script that times several corners in turn
  # extracts once and reads that SPEF again. The caller removes a stale one first.
  if {$routed} {
    if {![file exists $spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
      write_spef $spef
    }
    read_spef $spef
    puts "PARASITICS extracted"
  } elseif {$placed} {
    estimate_parasitics -placement
    puts "PARASITICS placement"
  } else {
    puts "PARASITICS none"
  }
}
