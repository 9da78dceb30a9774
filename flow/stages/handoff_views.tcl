# ============================================================================
# handoff_views.tcl
# One hand-off view of a routed level, in a session of its own
# ============================================================================

# Reads the level's hand-off database (RESULTS/<HANDOFF_STAGE>.odb: 7_eco,
# or 8_change1 for the final bank) and writes one view, named by
# HANDOFF_VIEW:
#   netlist  NETLIST_OUT without the physical-only cells, and PHYS_OUT with
#            every cell and the supply connections
#   sdc      SDC_OUT: the constraints of the mode in SIGNOFF_MODE as the
#            routed design is timed (clock tree built, clocks propagated)
#   lib      LIB_OUT: the timing model at VIEW_CORNER, and LIB_SDC: the
#            constraints that it was made from
#   keepout  adds the keep-outs' routing obstructions to the abstract
#            LEF_OUT that views.tcl wrote, and states what they leave open
# The sdc and lib views read the flow's extraction (the stage's SPEF)
# ahead of the constraints, so that the registers whose clock arrival the
# port budgets count from are chosen on the extracted wires. The lib view
# loads one corner only: with several loaded, the fast model would get the
# slow clock-to-output.
# At the top, HANDOFF_PARTITION_VIEWS (pairs of partition and views folder)
# names the partitions' timing views of the hand-off; each replaces the
# partition's entry that setup.tcl made in block_views, so that the final
# top is timed with change 1's bank. The partitions' abstracts are those
# held in the database.
set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)
set view $::env(HANDOFF_VIEW)
set stage $::env(HANDOFF_STAGE)

if {[info exists ::env(HANDOFF_PARTITION_VIEWS)]} {
  set pairs $::env(HANDOFF_PARTITION_VIEWS)
  if {[llength $pairs] % 2} {
    error "HANDOFF_PARTITION_VIEWS: not pairs of partition and folder: $pairs"
  }
  foreach {partition folder} $pairs {
    # The entry whose slow view is the partition's; exactly one.
    set found {}
    for {set index 0} {$index < [llength $block_views]} {incr index} {
      if {[file tail [dict get [lindex $block_views $index] lib_slow]] eq "${partition}_slow.lib"} {
        lappend found $index
      }
    }
    if {[llength $found] != 1} {
      error "setup.tcl of $level holds [llength $found] timing view entries of $partition, not one"
    }
    set views [dict create]
    foreach corner {slow typical fast} {
      dict set views lib_$corner [check_file $folder/${partition}_$corner.lib]
    }
    lset block_views [lindex $found 0] $views
  }
}

# Masters without a signal pin (fill, tap, decap), by query of the
# masters in use.
proc physical_only_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set physical {}
  dict for {name master} $masters {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical $name
    }
  }
  return [lsort $physical]
}

# Kit and block timing views at the given corners, the database, the
# wire values and the flow's extraction, then the constraints with the
# tree built.
proc load_timed {corners} {
  foreach block $::block_views {
    foreach corner $corners {
      puts "block timing view ($corner): [dict get $block lib_$corner]"
    }
  }
  read_kit_lib $::macros $::block_views $corners
  read_stage_db
  set_analysis
  puts "parasitics: [results_file $::stage.spef]"
  read_spef [check_file [results_file $::stage.spef]]
  read_constraints_after_tree $::env(SDC)
}

# The stage's database.
proc read_stage_db {} {
  puts "database: [results_file $::stage.odb]"
  read_db [check_file [results_file $::stage.odb]]
}

# Area of the union of rectangles {x0 y0 x1 y1}, clipped to a box.
proc covered_area {rects box} {
  lassign $box bx0 by0 bx1 by1
  set clipped {}
  set xs [list $bx0 $bx1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $bx0)}]
    set y0 [expr {max($y0, $by0)}]
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
    }
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $clipped {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set reach {}
    set length 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$reach eq "" || $y0 > $reach} {
        set length [expr {$length + $y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        set length [expr {$length + $y1 - $reach}]
        set reach $y1
      }
    }
    set area [expr {$area + ($right - $left) * $length}]
  }
  return $area
}

# Keep-outs of the block: each placement blockage with routing
# obstructions on the same rectangle, as {box layers} in database units.
proc block_keep_outs {} {
  set block [ord::get_db_block]
  set keep_outs {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layers {}
    foreach obstruction [$block getObstructions] {
      set obox [$obstruction getBBox]
      if {[list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] eq $rect} {
        lappend layers [[$obox getTechLayer] getName]
      }
    }
    if {[llength $layers]} {
      lappend keep_outs [list $rect [lsort -unique $layers]]
    }
  }
  return $keep_outs
}

# Adds each keep-out's routing obstructions to the abstract, and writes
# as comments, for each routing layer above the keep-out's own, how much
# of the keep-out the abstract's obstructions cover there.
proc close_keep_outs {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keep_outs [block_keep_outs]
  if {![llength $keep_outs]} {
    error "no keep-out in [$block getName]: no placement blockage with routing obstructions on its rectangle"
  }
  set in [open $path r]
  set lines [split [read $in] \n]
  close $in
  # Obstruction rectangles of the abstract, by layer, in database units
  # from the die's lower left corner.
  set obstructions [dict create]
  set section none
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set section pin }
      OBS   { set section obs }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$section eq "obs"} {
          dict lappend obstructions $layer [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
        }
      }
    }
  }
  set routing {}
  foreach tech_layer [$tech getLayers] {
    if {[$tech_layer getType] eq "ROUTING"} {
      lappend routing [$tech_layer getName]
    }
  }
  set added {}
  set notes {}
  foreach keep_out $keep_outs {
    lassign $keep_out rect layers
    lassign $rect x0 y0 x1 y1
    set local [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] \
                    [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]]
    set microns [lmap value $local { format %.3f [expr {$value / double($dbu)}] }]
    foreach layer $layers {
      lappend added "    LAYER $layer ;"
      lappend added "      RECT [join $microns { }] ;"
    }
    set area [expr {($x1 - $x0) * double($y1 - $y0)}]
    set note [list "# Keep-out [join $microns { }] um: obstructions on [join $layers {, }] over the whole rectangle."]
    set above [lrange $routing [expr {[lsearch $routing [lindex $layers end]] + 1}] end]
    foreach layer $above {
      set rects {}
      if {[dict exists $obstructions $layer]} {
        set rects [dict get $obstructions $layer]
      }
      set share [expr {100.0 * [covered_area $rects $local] / $area}]
      if {$share == 0} {
        lappend note "#   $layer: open over the keep-out (no obstruction)."
      } else {
        lappend note [format "#   %s: %.1f%% of the keep-out under the block's own obstructions, the rest open." $layer $share]
      }
    }
    puts [join $note \n]
    lappend notes {*}$note
  }
  # The obstructions go in at the head of the OBS section, or in a new
  # section ahead of the macro's END.
  set macro [$block getName]
  set out_lines {}
  set done 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {!$done && [lindex $words 0] eq "OBS"} {
      lappend out_lines $line {*}$notes {*}$added
      set done 1
      continue
    }
    if {!$done && $words eq [list END $macro]} {
      lappend out_lines "  OBS" {*}$notes {*}$added "  END"
      set done 1
    }
    lappend out_lines $line
  }
  if {!$done} {
    error "$path: no MACRO $macro section"
  }
  set out [open $path w]
  puts -nonewline $out [join $out_lines \n]
  close $out
  puts "keep-outs closed in $path: [llength $keep_outs]"
}

switch -- $view {
  netlist {
    read_stage_db
    set physical [physical_only_masters]
    puts "physical-only masters: $physical"
    write_verilog -remove_cells $physical $::env(NETLIST_OUT)
    write_verilog -include_pwr_gnd $::env(PHYS_OUT)
  }
  sdc {
    load_timed $repair_corners
    write_sdc -no_timestamp $::env(SDC_OUT)
  }
  lib {
    set corner $::env(VIEW_CORNER)
    load_timed $corner
    # The model is made from constraints without input drivers: a driving
    # cell would add its delay to every arc.
    set check $::env(LIB_SDC)
    write_sdc -no_timestamp $check
    set in [open $check r]
    set drivers [regexp -all -line {^set_driving_cell} [read $in]]
    close $in
    if {$drivers} {
      error "the constraints of the timing model set $drivers input drivers"
    }
    write_timing_model -library_name ${level}_$corner $::env(LIB_OUT)
  }
  keepout {
    read_stage_db
    close_keep_outs [check_file $::env(LEF_OUT)]
  }
  default {
    error "unknown hand-off view '$view': expected netlist, sdc, lib or keepout"
  }
}
