# ============================================================================
# floorplan.tcl
# Macro and pin placement by query, keep-outs
# ============================================================================

# Instances of a master whose names match a pattern, in dictionary order.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Places every instance of MASTER matching PATTERN at the given list of
# {x y orientation}, in name order; the counts must agree.
proc place_macro_column {master pattern places} {
  set names [find_macros $master $pattern]
  if {[llength $names] != [llength $places]} {
    error "$master $pattern: [llength $names] instances for [llength $places] places"
  }
  set block [ord::get_db_block]
  foreach name $names place $places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# Bits of a bus in index order, or a single port.
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  if {$names eq {}} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Along-edge intervals taken by supply straps that run across the edge: M5
# for the north and south edges, M6 for east and west. Pins keep clear of
# them and of the via stacks beneath them.
proc strap_intervals {layers vertical} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set intervals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[lsearch $layers [[$box getTechLayer] getName]] < 0} {
          continue
        }
        if {$vertical} {
          lappend intervals [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        } else {
          lappend intervals [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }
  return $intervals
}

# Spreads PORTS evenly from FROM to TO (microns along EDGE), alternating over
# LAYERS, each pin on a free track of its layer clear of the supply straps.
proc place_pin_row {edge from to layers ports} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set vertical [expr {$edge eq "bottom" || $edge eq "top"}]
  set blocked [strap_intervals [expr {$vertical ? "M5" : "M6"}] $vertical]
  set clearance 0.1

  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set used [dict create]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$vertical} {
      lassign [$grid getGridPatternX 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternY 0] origin lines pitch
    }
    set origin [expr {$origin / double($dbu)}]
    set pitch [expr {$pitch / double($dbu)}]
    set want [expr {$from + ($index + 0.5) * $step}]
    set track [expr {round(($want - $origin) / $pitch)}]
    for {set tries 0} {$tries < 200} {incr tries} {
      set pos [expr {$origin + $track * $pitch}]
      set free [expr {![dict exists $used $layer,$track]}]
      foreach interval $blocked {
        lassign $interval low high
        if {$pos > $low - $clearance && $pos < $high + $clearance} {
          set free 0
        }
      }
      if {$pos < $from - 1.0 || $pos > $to + 1.0} {
        set free 0
      }
      if {$free} {
        break
      }
      set track [expr {$track + (($tries % 2) ? -$tries - 1 : $tries + 1)}]
    }
    if {!$free} {
      error "no free $layer track for $port near $want"
    }
    dict set used $layer,$track 1

    set xmin [expr {[$die xMin] / double($dbu)}]
    set ymin [expr {[$die yMin] / double($dbu)}]
    set xmax [expr {[$die xMax] / double($dbu)}]
    set ymax [expr {[$die yMax] / double($dbu)}]
    switch $edge {
      bottom { set location [list $pos $ymin] }
      top    { set location [list $pos $ymax] }
      left   { set location [list $xmin $pos] }
      right  { set location [list $xmax $pos] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins %-6s %4d from %7.3f to %7.3f on %s" $edge $count $from $to $layers]
}

# Writes every placed signal pin as a place_pin command, so that another run can
# take the same pins without running the pin script.
proc write_pin_file {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $path w]
  puts $out "# Pin placement of [$block getName], written by the floorplan stage"
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set w [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        set h [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
        puts $out [format "place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.4f %.4f}" \
          [$bterm getName] [[$box getTechLayer] getName] $x $y $w $h]
      }
    }
  }
  close $out
}

# Every port must have a placed pin.
proc check_pins {} {
  set missing 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      puts "unplaced pin [$bterm getName]"
      incr missing
    }
  }
  if {$missing} {
    error "$missing ports have no pin"
  }
}

# Keep-out: no rows, cells or routing on the given layers over a rectangle.
proc keep_out {name box layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2

  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $y1 || [$bbox yMin] >= $y2 || [$bbox xMax] <= $x1 || [$bbox xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_name [$row getName]
    set orient [$row getOrient]
    set row_x [$bbox xMin]
    set row_y [$bbox yMin]
    set row_end [$bbox xMax]
    odb::dbRow_destroy $row
    if {$row_x < $x1} {
      set sites [expr {($x1 - $row_x) / $site_width}]
      odb::dbRow_create $block ${row_name}_w $site $row_x $row_y $orient HORIZONTAL $sites $site_width
    }
    if {$row_end > $x2} {
      set start [expr {$row_x + (($x2 - $row_x + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {($row_end - $start) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${row_name}_e $site $start $row_y $orient HORIZONTAL $sites $site_width
      }
    }
  }

  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach layer $layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  }
  puts "keep-out $name $box: rows cut, placement blocked, routing blocked on $layers"
}

# Partial placement blockage over a rectangle (microns): the global placer
# fills at most DENSITY percent of it. Returns the blockage. It guides the
# global placement alone: the placement stage destroys it before detailed
# placement, since fixed row end caps lie under it (a hard blockage over
# them fails the placement check) and DEF allows only one of SOFT and
# PARTIAL on a placement blockage.
proc region_edge_blockage {box density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $density
  puts "partial placement blockage $box: at most $density% filled by global placement"
  return $blockage
}

# Logic region of the top: rectangles (microns) and an empty group of the
# same name. The placement stage fills the group (assign_regions).
proc logic_region {name boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  odb::dbGroup_create $region $name
}

# Puts every standard cell of no group into a region's group. The placer
# keeps a region that holds cells closed to all others, so every cell must
# belong to one. Registers go by module (MODULES: region name, instance
# patterns); the modules' gates and the repeaters, whose flat names carry
# no module, go to the region that holds them, or to the nearest one.
proc assign_regions {modules} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set target ""
    foreach {region patterns} $modules {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set target $region
          break
        }
      }
      if {$target ne ""} {
        break
      }
    }
    if {$target eq ""} {
      lassign [$inst getLocation] x y
      set best 1e30
      foreach box $boxes {
        lassign $box region x1 y1 x2 y2
        set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
        set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
        if {$dx + $dy < $best} {
          set best [expr {$dx + $dy}]
          set target $region
        }
      }
    }
    [$block findGroup $target] addInst $inst
    dict incr counts $target
  }
  dict for {region count} $counts {
    puts "region $region: $count cells added"
  }
}

# Holds the net of each port that buffer_ports left without a buffer of
# its own, so that later repairs cannot rebuffer it onto logic. buffer_ports
# skips a port that synthesis already left on a single buffer (RSZ-0213):
# setup repair then took that buffer out and put the scheduler's rel_valid
# straight onto a gate and a flop, which sign-off's port_buffers check
# failed. A port counts as buffered by buffer_ports when its net's one load
# (input) or driver (output) is an instance that buffer_ports named
# input<N> or output<N>; the clock ports and the ports named in FREE (the
# scan ports, which the clock tree stage stitches again) are left free.
# Only the skipped ports are held, since holding every port net moved the
# routes at the partitions' pins. Returns the names of the ports held.
proc hold_unbuffered_port_nets {free} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $name in $free} {
      continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set own [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    set buffered 0
    foreach iterm $iterms {
      set inst [[$iterm getInst] getName]
      if {[llength $iterms] == 1 && [regexp "^${own}\[0-9\]+\$" $inst]} {
        set buffered 1
      }
      if {$own eq "output" && [$iterm isOutputSignal] && [regexp {^output[0-9]+$} $inst]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      $net setDoNotTouch 1
      lappend held $name
    }
  }
  puts "port nets that buffer_ports left, held against repair: [llength $held] ([lrange $held 0 9])"
  return $held
}
