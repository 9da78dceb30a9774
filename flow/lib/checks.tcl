# ============================================================================
# checks.tcl
# Stops on constraint, macro and supply faults
# ============================================================================

# Reads an SDC with every object query made strict: a get_* call that names
# a pattern and finds nothing stops the run, where the timer would only
# warn. Queries by -of_objects and those marked -quiet are left alone.
proc read_constraints {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_sdc_$query
    proc $query {args} [format {
      set found [::strict_sdc_%1$s {*}$args]
      if {$found eq "" && "-quiet" ni $args && "-of_objects" ni $args} {
        error "constraint matches nothing: %1$s $args"
      }
      return $found
    } $query]
  }
  set status [catch {read_sdc [check_file $path]} message options]
  foreach query $queries {
    rename $query {}
    rename ::strict_sdc_$query $query
  }
  return -options $options $message
}

# Every timing endpoint must be checked against a clock or a path delay.
# The timer lists an endpoint reached only through a set_max_delay from an
# unclocked input as unconstrained, so each listed endpoint is looked up
# once more and kept only when no path to it is constrained.
proc check_constrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set unconstrained {}
  foreach line [split $text "\n"] {
    if {![string match "  *" $line]} {
      continue
    }
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq "" || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
  }
  puts "every timing endpoint is constrained"
}

# Macros and partitions: placed and fixed, inside the die, on the
# manufacturing grid, in an orientation without rotation, clear of each
# other and of every placement blockage.
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name reaches outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is rotated ([$inst getOrient])"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      if {[$box xMin] < [$blocked xMax] && [$blocked xMin] < [$box xMax] \
          && [$box yMin] < [$blocked yMax] && [$blocked yMin] < [$box yMax]} {
        lappend faults "$name overlaps a placement blockage"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "macros legal: [llength $boxes]"
}

# Every supply pin of every instance is on a supply net of its own kind,
# and both supply nets carry the grid's wires.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open {}
  set checked 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr checked
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      error "supply net $name has no grid"
    }
  }
  puts "supply pins connected: $checked"
}
