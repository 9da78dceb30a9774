# ============================================================================
# held_wires.tcl
# Routing a few nets with every other wire held
# ============================================================================

# The router rips up and moves the wires of neighbouring nets, whatever
# their wire type. A held net is therefore made special for the time of the
# route, with each shape of its wire copied as a special box: the router
# takes special nets as fixed and routes only the nets left without wires.
# Clock nets are held as every other net. The regular wire is detached
# from its net meanwhile, since the router reads it too and takes each of
# its vias for a short against the copy; hold_release attaches it again and
# removes the copies.
proc hold_wires {route_nets} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach net $route_nets {
    dict set routed [$net getName] 1
  }
  set held {}
  set boxes 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via \
          [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "held wires: [llength $held] nets, $boxes shapes, [llength $::clock_keepouts] clock keep-outs"
  return $held
}

# The track on either side of each clock wire on M4 and above is blocked
# while the patch is routed, so that no new wire runs along a clock wire and
# loads the tree. Wire down to the pins is left open, or pins close by shut
# in. Two tracks each side left the tree lighter than the release's, since
# the replaced cones' wires beside it go too. No keep-out reaches within
# 2.5 um of the bank's edge: where one crosses a patch net's wire, the
# router moves that wire clear of it. The
# blockages overlap held wires, and the router's markers between them and
# held wires are not the patch's (patch_markers leaves them out).
set clock_keepouts {}
proc keep_clear_of_clocks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [expr {round(2.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set inner_x0 [expr {[$die xMin] + $band}]
  set inner_y0 [expr {[$die yMin] + $band}]
  set inner_x1 [expr {[$die xMax] - $band}]
  set inner_y1 [expr {[$die yMax] - $band}]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] < 4} {
        continue
      }
      set gap [$layer getPitch]
      set x0 [expr {max([$shape xMin] - $gap, $inner_x0)}]
      set y0 [expr {max([$shape yMin] - $gap, $inner_y0)}]
      set x1 [expr {min([$shape xMax] + $gap, $inner_x1)}]
      set y1 [expr {min([$shape yMax] + $gap, $inner_y1)}]
      if {$x0 < $x1 && $y0 < $y1} {
        lappend ::clock_keepouts [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
  }
}

proc clear_clock_keepouts {} {
  foreach obstruction $::clock_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set ::clock_keepouts {}
}

proc hold_release {held} {
  foreach pair $held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  puts "held wires released: [llength $held] nets"
}

# Nets named in a file, one per line; a missing net stops the stage. Lines
# that start with '#' are comments, and nets that the patch removed are
# listed as 'removed NAME' and skipped.
proc read_net_list {path} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $path]
  foreach name [split [string trim [read $file]] "\n"] {
    if {[string match {#*} $name] || [string match {removed *} $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $path is not in the database"
    }
    lappend nets $net
  }
  close $file
  return $nets
}

# Markers of a detailed-route report that name a net of the route, each as
# {names box} with the box in database units grown by margin_um. Markers
# between held wires and the clock keep-outs alone are not the patch's.
proc patch_markers {path routed margin_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set markers {}
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      set names {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1]} {
      set ours 0
      foreach name $names {
        if {[dict exists $routed $name]} {
          set ours 1
        }
      }
      if {$ours} {
        lappend markers [list $names [list \
          [expr {round(($x0 - $margin_um) * $dbu)}] [expr {round(($y0 - $margin_um) * $dbu)}] \
          [expr {round(($x1 + $margin_um) * $dbu)}] [expr {round(($y1 + $margin_um) * $dbu)}]]]
      }
      set names {}
    }
  }
  close $file
  return $markers
}

# Signal nets, clock nets left out, with a wire shape on M1 to M3 inside
# one of the boxes: the held wires that crowd a marker.
proc nets_near {boxes} {
  set block [ord::get_db_block]
  set near {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set found 0
    $shapes begin $wire
    while {!$found && [$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] ni {M1 M2 M3}} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      lappend near $net
    }
  }
  return $near
}

# Whether a net has wire within margin_um of the block's edge.
proc wire_near_edge {net margin_um} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set block [ord::get_db_block]
  set margin [expr {round($margin_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape xMin] < [$die xMin] + $margin || [$shape yMin] < [$die yMin] + $margin ||
        [$shape xMax] > [$die xMax] - $margin || [$shape yMax] > [$die yMax] - $margin} {
      return 1
    }
  }
  return 0
}

# Routes the nets given with every other wire held: global route on
# guide_layers, detailed route on route_layers. Where the router leaves
# violations on the route's nets, the nets of each such marker and every
# signal net with M1 to M3 wire within 0.5 um of it lose their wires, held
# ones included, and the route is run again on them, up to three times. A
# net with wire within 2 um of the bank's edge keeps that wire: held, or
# routed again with its wire in place. The top's abstract shows that wire.
proc route_held {route_nets guide_layers route_layers adjustment drc_report} {
  set edge_um 2
  set_routing_layers -signal $guide_layers -clock $guide_layers
  set_global_routing_layer_adjustment $guide_layers $adjustment
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    keep_clear_of_clocks
    set held [hold_wires $route_nets]
    global_route -verbose
    detailed_route \
      -output_drc $drc_report \
      -bottom_routing_layer [lindex [split $route_layers -] 0] \
      -top_routing_layer [lindex [split $route_layers -] 1] \
      -or_seed 1 \
      -verbose 1
    hold_release $held
    clear_clock_keepouts
    set routed [dict create]
    foreach net $route_nets {
      dict set routed [$net getName] 1
    }
    set markers [patch_markers $drc_report $routed 0.5]
    set marked {}
    set boxes {}
    foreach marker $markers {
      lassign $marker names box
      lappend boxes $box
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend marked $net
        }
      }
    }
    if {[llength $markers] > 0} {
      set marked [lsort -unique [concat $marked [nets_near $boxes]]]
    }
    puts "route round $round: [llength $markers] markers on the patch's nets, [llength $marked] nets at or near them"
    if {[llength $marked] == 0 || $round == 3} {
      break
    }
    foreach net $marked {
      if {[wire_near_edge $net $edge_um]} {
        if {[lsearch -exact $route_nets $net] < 0} {
          continue
        }
      } else {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      if {[lsearch -exact $route_nets $net] < 0} {
        lappend route_nets $net
      }
    }
  }
}

# Routes a patch with every other wire held, on guides in M2 to M4. The
# detailed route may reach route_top, since the router routes anew every net
# with wire above its top layer: the nets that keep part of their wire then
# keep their sound wires and gain only the new connections.
proc route_patch {route_nets route_top drc_report adjustment} {
  set fresh 0
  foreach net $route_nets {
    if {[$net getWire] eq "NULL"} {
      incr fresh
    }
  }
  puts "patch nets: $fresh without wire, [expr {[llength $route_nets] - $fresh}] with wire kept"
  route_held $route_nets M2-M4 M2-$route_top $adjustment $drc_report
}
