# ============================================================================
# views.tcl
# Partition abstract or one corner's timing view
# ============================================================================

# Each view is written in a session of its own, with one corner loaded and
# the SDC read without input drivers, since the top adds its own: with
# several corners loaded, every view would get the slow clock-to-output.
# VIEW_SOURCE names the stage (3_place, or the routed hand-off, whose SPEF
# is read), and VIEW_LEF or VIEW_CORNER with VIEW_LIB the file to write.
set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
set source $::env(VIEW_SOURCE)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

# The abstract keeps the partition's own shapes within edge_detail_um of
# its edge, grown by the bloat factor (10) so that shapes closer than a
# spacing merge, and closes each busy layer further in. The stock abstract
# blocks every layer in use over the whole partition and shuts the pins
# in, so that the top's router cannot close around them.
set edge_detail_um 2

# The abstract also covers the metal of each pin with an obstruction. Where
# such a rectangle lies inside one pin shape of its layer and touches no
# other obstruction of that layer, it repeats the pin and nothing else: the
# pin shape already stands for that metal. Its ends then read at the top as
# a second shape at the end of the top's wire (an end-of-line keep-out
# marker at every entry into that pin), so it is left out. Obstructions that
# join a pin to the partition's wire behind it stay.
proc lef_nm {value} {
  return [expr {round($value * 1000)}]
}

proc drop_pin_copies {path} {
  set in [open $path r]
  set lines [split [read $in] \n]
  close $in
  # Pin shapes and obstruction rectangles as {layer x0 y0 x1 y1} in nm.
  set pins {}
  set obstructions {}
  set section none
  set layer ""
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set section pin }
      OBS   { set section obs }
      LAYER { set layer [lindex $words 1] }
      RECT {
        set box [concat [list $layer] [lmap value [lrange $words 1 4] { lef_nm $value }]]
        if {$section eq "pin"} {
          lappend pins $box
        } elseif {$section eq "obs"} {
          lappend obstructions [list $index $box]
        }
      }
    }
    incr index
  }
  set dropped {}
  foreach obstruction $obstructions {
    lassign $obstruction index box
    lassign $box layer x0 y0 x1 y1
    set in_pin 0
    foreach pin $pins {
      lassign $pin pin_layer px0 py0 px1 py1
      if {$pin_layer eq $layer && $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
        set in_pin 1
        break
      }
    }
    if {!$in_pin} {
      continue
    }
    set alone 1
    foreach other $obstructions {
      lassign $other other_index other_box
      lassign $other_box other_layer ox0 oy0 ox1 oy1
      if {$other_index != $index && $other_layer eq $layer && $x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1} {
        set alone 0
        break
      }
    }
    if {$alone} {
      lappend dropped $index
      puts "obstruction left out, a copy of a pin: $box (nm)"
    }
  }
  set kept {}
  set index 0
  foreach line $lines {
    if {$index ni $dropped} {
      lappend kept $line
    }
    incr index
  }
  set out [open $path w]
  puts -nonewline $out [join $kept \n]
  close $out
  puts "obstructions that copy a pin, left out: [llength $dropped]"
}

# Behind each pin on the partition's edge, the bloat merges the partition's
# wires into wide obstructions. Where a wide obstruction comes within a
# wide-metal spacing of a pin, the top's router reads the straight entry
# into the pin along its layer as a spacing violation and drops a via into
# the pin instead, whose pad on the layer above can then sit beside the
# partition's own wire at the edge. So, behind each edge pin on pin_zone_layers,
# the zone that reaches pin_zone_um beside and behind the pin is cut out of
# the obstructions of the pin's layer, where the partition has no metal at
# all in that zone (wires, supply shapes and cells' and macros' shapes): the
# cut takes out bloat alone, and a zone that holds any metal stays as it was.
# pin_zone_um is the widest spacing of the kit's M4 to M7 spacing tables.
set pin_zone_layers {M5}
set pin_zone_um 0.072

# Metal of the loaded partition on one layer, as {x0 y0 x1 y1} in database
# units: routed wires, supply wiring, and the shapes of placed cells and
# macros.
proc partition_metal {layer_name} {
  set block [ord::get_db_block]
  set boxes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          foreach box [[$shape getTechVia] getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer_name} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                               [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer_name} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                               [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set transform [$inst getTransform]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach box $shapes {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# Rectangle a less rectangle b, as a list of rectangles {x0 y0 x1 y1}.
proc rect_less {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
    return [list $a]
  }
  set pieces {}
  if {$by0 > $y0} { lappend pieces [list $x0 $y0 $x1 $by0] }
  if {$by1 < $y1} { lappend pieces [list $x0 $by1 $x1 $y1] }
  set my0 [expr {max($y0, $by0)}]
  set my1 [expr {min($y1, $by1)}]
  if {$bx0 > $x0} { lappend pieces [list $x0 $my0 $bx0 $my1] }
  if {$bx1 < $x1} { lappend pieces [list $bx1 $my0 $x1 $my1] }
  return $pieces
}

proc rects_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc trim_pin_zones {path layers zone_um} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set zone [lef_nm $zone_um]
  set in [open $path r]
  set lines [split [read $in] \n]
  close $in
  # Edge pins of the zone layers and obstruction rectangles, in nm.
  set zones {}
  set section none
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set section pin }
      OBS   { set section obs }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$section ne "pin" || $layer ni $layers} {
          continue
        }
        lassign [lmap value [lrange $words 1 4] { lef_nm $value }] x0 y0 x1 y1
        if {$y0 == [$die yMin]} {
          lappend zones [list $layer [list [expr {$x0 - $zone}] $y1 [expr {$x1 + $zone}] [expr {$y1 + $zone}]]]
        } elseif {$y1 == [$die yMax]} {
          lappend zones [list $layer [list [expr {$x0 - $zone}] [expr {$y0 - $zone}] [expr {$x1 + $zone}] $y0]]
        } elseif {$x0 == [$die xMin]} {
          lappend zones [list $layer [list $x1 [expr {$y0 - $zone}] [expr {$x1 + $zone}] [expr {$y1 + $zone}]]]
        } elseif {$x1 == [$die xMax]} {
          lappend zones [list $layer [list [expr {$x0 - $zone}] [expr {$y0 - $zone}] $x0 [expr {$y1 + $zone}]]]
        }
      }
    }
  }
  # Zones without any metal of the partition.
  set empty {}
  foreach layer_name $layers {
    set metal [partition_metal $layer_name]
    foreach entry $zones {
      lassign $entry zone_layer box
      if {$zone_layer ne $layer_name} {
        continue
      }
      set clear 1
      foreach shape $metal {
        if {[rects_meet $shape $box]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend empty $entry
      }
    }
  }
  # The obstruction rectangles of those layers, less the empty zones.
  set kept {}
  set section none
  set cut 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS   { set section obs }
      LAYER { set layer [lindex $words 1] }
    }
    if {$section ne "obs" || [lindex $words 0] ne "RECT" || $layer ni $layers} {
      lappend kept $line
      continue
    }
    set pieces [list [lmap value [lrange $words 1 4] { lef_nm $value }]]
    foreach entry $empty {
      lassign $entry zone_layer box
      if {$zone_layer ne $layer} {
        continue
      }
      set next {}
      foreach piece $pieces {
        lappend next {*}[rect_less $piece $box]
      }
      set pieces $next
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [lmap value [lrange $words 1 4] { lef_nm $value }]} {
      lappend kept $line
      continue
    }
    incr cut
    foreach piece $pieces {
      lappend kept "     RECT  [join [lmap value $piece { expr {$value / 1000.0} }] { }] ;"
    }
  }
  set out [open $path w]
  puts -nonewline $out [join $kept \n]
  close $out
  puts "edge pins on $layers: [llength $zones], zones without metal cut out: [llength $empty], obstructions cut: $cut"
}

# In the router's check of the routed tops, an obstruction of a layer reads
# as the largest rectangles that fit in it, and the spacing from the top's
# wire in a pin is checked to each of those rectangles that does not touch
# the pin. Where a corner of the obstruction, however far along the pin's
# column (a pin on the north or south edge) or row (east or west), puts
# the side of such a rectangle beside the pin, closer to it than the
# layer's widest spacing, every wire that enters the pin reads as a
# spacing violation, although the partition has no metal there. The
# bank's M3 pin in_data[244] stood 2 nm from the side of a rectangle that
# a corner of the M3 obstruction 89.8 um further north made (moving that
# corner moved or cleared the marker), and the scheduler's M6 pin
# iss_payload[52] 32 nm below a wide obstruction grown from the
# scheduler's own clock wire, which ends 1.3 um from the edge. The
# partition's metal of other nets keeps its spacing to the pin, so such a
# side is moved onto the pin's side: the obstruction grows over the gap,
# and the rectangle then touches the pin. Only obstruction sides that
# reach the pin through the obstruction are moved, and only signal pins
# on the edge are read.

# Widest spacing of a routing layer, in nm: its spacing table's largest
# entry, or its single spacing.
proc widest_spacing_nm {layer_name} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set large [expr {1000 * [$tech getDbUnitsPerMicron]}]
    set spacing [expr {max($spacing, [$layer findV55Spacing $large $large])}]
  }
  return [expr {round($spacing * 1000.0 / [$tech getDbUnitsPerMicron])}]
}

# Whether the obstruction rectangles RECTS ({x0 y0 x1 y1}, nm) cover the
# line across the layer at position AT (x for a column, y for a row)
# without a gap from the interval TO into the interval FROM. A column at x
# is the strip x to x + 1 nm, a row at y the strip y to y + 1 nm.
proc obstruction_joins {rects axis at from to} {
  set spans {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$axis eq "column" && $x0 <= $at && $x1 >= $at + 1} {
      lappend spans [list $y0 $y1]
    } elseif {$axis eq "row" && $y0 <= $at && $y1 >= $at + 1} {
      lappend spans [list $x0 $x1]
    }
  }
  # The spans merged in order; the merged span that holds TO must reach
  # into FROM.
  lassign $from f0 f1
  lassign $to t0 t1
  set merged {}
  foreach span [concat [lsort -integer -index 0 $spans] {{end end}}] {
    lassign $span s0 s1
    if {$s0 ne "end" && [llength $merged] && $s0 <= [lindex $merged 1]} {
      lset merged 1 [expr {max([lindex $merged 1], $s1)}]
      continue
    }
    if {[llength $merged]} {
      lassign $merged m0 m1
      if {$m0 <= $t0 && $m1 >= $t1} {
        return [expr {$m0 < $f1 && $m1 > $f0}]
      }
    }
    set merged [list $s0 $s1]
  }
  return 0
}

# Moves, in the abstract at PATH, the obstruction sides that stand beside
# an edge pin within the layer's widest spacing onto the pin's side.
proc close_gaps_beside_pins {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set in [open $path r]
  set lines [split [read $in] \n]
  close $in
  # Signal pins on the edge as {layer side x0 y0 x1 y1}, and obstruction
  # rectangles by line index, in nm.
  set pins {}
  set rects [dict create]
  set section none
  set use SIGNAL
  set layer ""
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set section pin; set use SIGNAL }
      OBS   { set section obs }
      USE   { set use [string trimright [lindex $words 1] ";"] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        set box [lmap value [lrange $words 1 4] { lef_nm $value }]
        lassign $box x0 y0 x1 y1
        if {$section eq "obs"} {
          dict set rects $index [concat [list $layer] $box]
        } elseif {$section eq "pin" && $use in {SIGNAL CLOCK}} {
          set side [expr {$y0 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : \
                          $x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : ""}]
          if {$side ne ""} {
            lappend pins [concat [list $layer $side] $box]
          }
        }
      }
    }
    incr index
  }
  set spacings [dict create]
  foreach layer [lsort -unique [lmap pin $pins { lindex $pin 0 }]] {
    dict set spacings $layer [widest_spacing_nm $layer]
  }
  # Each pass moves the sides found beside any pin; a moved side lies on a
  # pin's side, so the passes end.
  set original $rects
  set moved 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set changed 0
    set by_layer [dict create]
    dict for {key rect} $rects {
      dict lappend by_layer [lindex $rect 0] $key
    }
    foreach pin $pins {
      lassign $pin layer side px0 py0 px1 py1
      set spacing [dict get $spacings $layer]
      set keys [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : {}}]
      set boxes [lmap key $keys { lrange [dict get $rects $key] 1 4 }]
      foreach key $keys {
        lassign [dict get $rects $key] - x0 y0 x1 y1
        set new ""
        if {$side in {south north}} {
          # A west side east of the pin, or an east side west of it.
          if {$x0 > $px1 && $x0 < $px1 + $spacing && \
              [obstruction_joins $boxes column $x0 [list $py0 $py1] [list $y0 $y1]]} {
            set new [list $px1 $y0 $x1 $y1]
          } elseif {$x1 < $px0 && $x1 > $px0 - $spacing && \
                    [obstruction_joins $boxes column [expr {$x1 - 1}] [list $py0 $py1] [list $y0 $y1]]} {
            set new [list $x0 $y0 $px0 $y1]
          }
        } else {
          # A south side north of the pin, or a north side south of it.
          if {$y0 > $py1 && $y0 < $py1 + $spacing && \
              [obstruction_joins $boxes row $y0 [list $px0 $px1] [list $x0 $x1]]} {
            set new [list $x0 $py1 $x1 $y1]
          } elseif {$y1 < $py0 && $y1 > $py0 - $spacing && \
                    [obstruction_joins $boxes row [expr {$y1 - 1}] [list $px0 $px1] [list $x0 $x1]]} {
            set new [list $x0 $y0 $x1 $py0]
          }
        }
        if {$new ne ""} {
          puts "obstruction side moved onto the side of a $layer pin at [join [lmap v [list $px0 $py0 $px1 $py1] { expr {$v / 1000.0} }] { }]:\
                [join [lmap v [list $x0 $y0 $x1 $y1] { expr {$v / 1000.0} }] { }] to [join [lmap v $new { expr {$v / 1000.0} }] { }] (um)"
          dict set rects $key [concat [list $layer] $new]
          incr moved
          incr changed
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  if {$changed} {
    error "obstruction sides beside pins still moving after 10 passes"
  }
  set kept {}
  set index 0
  foreach line $lines {
    if {[dict exists $rects $index] && [dict get $rects $index] ne [dict get $original $index]} {
      set box [lrange [dict get $rects $index] 1 4]
      set line "     RECT  [join [lmap value $box { expr {$value / 1000.0} }] { }] ;"
    }
    lappend kept $line
    incr index
  }
  set out [open $path w]
  puts -nonewline $out [join $kept \n]
  close $out
  puts "edge signal pins: [llength $pins], obstruction sides moved onto a pin's side: $moved"
}

# A partition's own wire can run a little past the inner end of its edge
# pin on the pin's layer, over the pin's full width: the abstract then
# holds an obstruction that covers the pin and that stub, and the pin's
# inner end abuts the stub, which sign-off's routing check reads as foreign
# metal within the end-of-line keep-out of the pin's end (the scheduler's
# M6 pins on its west edge: pin 70 nm deep, stub to 83 nm). Such a stub is
# the pin's own net, since no other net's metal can overlap the pin, so the
# pin is drawn over it, up to STUB_UM past its end; an obstruction that then
# copies the pin goes with drop_pin_copies.
set pin_stub_um 0.1

proc extend_pins_over_own_stubs {path stub_um} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set stub [lef_nm $stub_um]
  set in [open $path r]
  set lines [split [read $in] \n]
  close $in
  set pins {}
  set obstructions {}
  set section none
  set use SIGNAL
  set layer ""
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set section pin; set use SIGNAL }
      OBS   { set section obs }
      USE   { set use [string trimright [lindex $words 1] ";"] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        set box [lmap value [lrange $words 1 4] { lef_nm $value }]
        if {$section eq "obs"} {
          lappend obstructions [concat [list $layer] $box]
        } elseif {$section eq "pin" && $use in {SIGNAL CLOCK}} {
          lappend pins [concat [list $index $layer] $box]
        }
      }
    }
    incr index
  }
  set extended 0
  foreach pin $pins {
    lassign $pin index layer px0 py0 px1 py1
    set new [list $px0 $py0 $px1 $py1]
    foreach obstruction $obstructions {
      lassign $obstruction olayer x0 y0 x1 y1
      if {$olayer ne $layer} {
        continue
      }
      if {$px0 == [$die xMin] && $y0 == $py0 && $y1 == $py1 && $x0 <= $px0 && $x1 > $px1 && $x1 - $px1 <= $stub} {
        lset new 2 [expr {max([lindex $new 2], $x1)}]
      } elseif {$px1 == [$die xMax] && $y0 == $py0 && $y1 == $py1 && $x1 >= $px1 && $x0 < $px0 && $px0 - $x0 <= $stub} {
        lset new 0 [expr {min([lindex $new 0], $x0)}]
      } elseif {$py0 == [$die yMin] && $x0 == $px0 && $x1 == $px1 && $y0 <= $py0 && $y1 > $py1 && $y1 - $py1 <= $stub} {
        lset new 3 [expr {max([lindex $new 3], $y1)}]
      } elseif {$py1 == [$die yMax] && $x0 == $px0 && $x1 == $px1 && $y1 >= $py1 && $y0 < $py0 && $py0 - $y0 <= $stub} {
        lset new 1 [expr {min([lindex $new 1], $y0)}]
      }
    }
    if {$new ne [list $px0 $py0 $px1 $py1]} {
      puts "$layer pin at [join [lmap v [list $px0 $py0 $px1 $py1] { expr {$v / 1000.0} }] { }] drawn over its own stub to\
            [join [lmap v $new { expr {$v / 1000.0} }] { }] (um)"
      lset lines $index "        RECT  [join [lmap value $new { expr {$value / 1000.0} }] { }] ;"
      incr extended
    }
  }
  set out [open $path w]
  puts -nonewline $out [join $lines \n]
  close $out
  puts "edge pins drawn over their own stubs: $extended"
}

if {[info exists ::env(VIEW_LEF)]} {
  read_kit_lib $macros
  read_db [check_file [results_file $source.odb]]
  write_abstract_lef -bloat_factor 10 -edge_detail $edge_detail_um $::env(VIEW_LEF)
  drop_pin_copies $::env(VIEW_LEF)
  trim_pin_zones $::env(VIEW_LEF) $pin_zone_layers $pin_zone_um
  close_gaps_beside_pins $::env(VIEW_LEF)
  extend_pins_over_own_stubs $::env(VIEW_LEF) $pin_stub_um
  drop_pin_copies $::env(VIEW_LEF)
  exit
}

set corner $::env(VIEW_CORNER)
read_kit_lib $macros {} $corner
read_db [check_file [results_file $source.odb]]
if {[file exists [results_file $source.spef]]} {
  read_constraints_after_tree $::env(SDC)
  set_analysis
  read_spef [results_file $source.spef]
} else {
  read_constraints $::env(SDC)
  set_analysis
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $::env(VIEW_LIB)
