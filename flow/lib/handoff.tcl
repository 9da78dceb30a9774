# ============================================================================
# handoff.tcl
# Fill, extraction and the files of a finished layout
# ============================================================================

# Every gap in the rows gets a filler, so that wells and implants run
# through. Fillers carry no metal but the rails, so they go in after
# routing; decap cells, which carry M1, are left out. The database, DEF
# and netlist are written before extraction, then each corner is timed on
# the extracted wires.
proc write_layout {stage fill_cells} {
  filler_placement $fill_cells
  global_connect
  check_placement
  check_supply_pins

  write_db [results_file $stage.odb]
  write_def [results_file $stage.def]
  write_verilog [results_file $stage.v]

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [results_file $stage.spef]
  read_spef [results_file $stage.spef]
  report_clock_tree [results_file $stage.clock.rpt]
  report_utilisation [results_file $stage.util.rpt]
  report_timing_summary [results_file $stage.timing.rpt]
  report_wire_length -summary > [results_file $stage.wire.rpt]
}

# Masters of the placed standard cells, by instance name, before an ECO.
proc placed_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Locks every cell that an ECO left as it was, so that legalisation moves
# only the cells that it added or resized; returns the locked cells.
proc lock_unchanged {masters} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "cells held in place: [llength $locked] of [dict size $masters]"
  return $locked
}

proc unlock_placement {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}
