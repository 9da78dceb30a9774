# ============================================================================
# repair.tcl
# Change 1: timing repair of the routed patch
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/change1/held_wires.tcl
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lib $macros $block_views $repair_corners
read_db [check_file [results_file 8_2_route.odb]]
read_constraints_after_tree $::env(SDC)
set_analysis
set block [ord::get_db_block]

# Timing on the routed patch's own extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_summary [results_file 8_3_repair.before.rpt]

# Fillers go first; the final stage fills every gap again.
remove_fillers

# Only the patch's cells change: every cell and net of the start is marked
# do-not-touch, so that the repair sizes and buffers the new logic alone and
# leaves the clock tree as it is.
set before [dict create]
set start [dict create]
set protected {}
foreach inst [$block getInsts] {
  if {[string match change1_* [$inst getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  } else {
    dict set start [$inst getName] 1
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend protected $inst
    }
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![string match change1_* [$net getName]]} {
    dict set start_nets [$net getName] 1
  }
  if {![string match change1_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend protected $net
  }
}

repair_timing -setup -sequence size,buffer -skip_last_gasp -setup_margin 5
repair_timing -hold -hold_margin 0
foreach object $protected {
  $object setDoNotTouch 0
}

# Cells that the repair added or resized, and the nets on their pins
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict exists $before $name]} {
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
      lappend changed $inst
    }
  } elseif {![dict exists $start $name]} {
    lappend changed $inst
  }
}

# New and resized cells are legalised with one free site on either side;
# every other cell is locked.
set moving [dict create]
foreach inst $changed {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded [lmap inst $changed {$inst getName}]
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set route_nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $route_nets $net] < 0} {
      lappend route_nets $net
    }
  }
}
# The patch's own nets are routed anew; a start net keeps its wire, and
# gains only the connections to the moved pins.
foreach net $route_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $start_nets [$net getName]]} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [llength $changed] cells added or resized, [llength $route_nets] nets to route again"
set file [open [results_file 8_3_repair.cells] w]
foreach inst $changed {
  set name [$inst getName]
  set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "added"}]
  puts $file "$name $was [[$inst getMaster] getName]"
}
close $file

if {[llength $route_nets] > 0} {
  route_patch $route_nets M6 [results_file 8_3_repair.drc.rpt] $routing_adjustment
}
check_antennas
check_placement

write_db [results_file 8_3_repair.odb]
write_def [results_file 8_3_repair.def]
