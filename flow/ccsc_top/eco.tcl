# ============================================================================
# eco.tcl
# Last repairs on the routed top
# ============================================================================

# Buffers, inverters and tie cells whose outputs reach nothing are removed
# with their nets, until none is left; the buffers of ports stay. The scan stitching moves the
# scan_out ports of the top's own chains from the tie buffers that drive
# them in the netlist to the chain ends, and leaves those buffers and their
# tie cell on nets that nothing reads; written out, such a net keeps the
# port's name beside the port's new driver.
proc remove_unloaded_cells {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set unloaded {}
    foreach inst [$block getInsts] {
      if {[$inst isBlock] || ![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
        continue
      }
      # A port's own buffer stays, unread or not.
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
          set used 1
        }
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set used 1
        }
      }
      if {!$used} {
        lappend unloaded $inst
      }
    }
    if {![llength $unloaded]} {
      break
    }
    foreach inst $unloaded {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      puts "removed [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
      odb::dbInst_destroy $inst
      incr removed
      foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  puts "cells that drove nothing, removed: $removed"
}

remove_unloaded_cells

# On the extracted wires of the final layout: setup at the slow corner and
# hold at both, with no margin beyond the SDC's uncertainty. Only
# violations are repaired, so a layout that meets every limit keeps its
# cells. The clock trees stay as built. Slew and load are not repaired here
# (setup.tcl, grt_repair_design).
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0

# ----------------------------------------------------------------------------
# Entries into the partitions' pins
# ----------------------------------------------------------------------------
# A partition pin is a stub on the partition's edge under the abstract's
# obstruction, and the top's wire enters it along the pin's layer from
# outside the partition. The route may instead drop a via into the pin or
# reach it from within the partition's outline. Two such entries break the
# rules at the edge: a via whose pad on the layer above or below comes
# within a track pitch of the partition's obstruction on that layer (the
# banks' own wires on M6 run 64 nm inside their edge), and any entry from
# within at a pin whose obstruction covers the pin's outer end alone (the
# scheduler's M4 pins), where the net's wire then ends at the edge beside
# the obstruction's corners (end-of-line keep-out). The wires of those nets
# are taken up; for the detailed route, keep-outs on the layers above and
# below cover the pin, and one on the pin's own layer lies behind it, each
# only where no other metal is; they go once the route is done.
set pin_entry_gap_um   0.1
set pin_entry_depth_um 0.4

proc layer_boxes_overlap {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  return [expr {$la eq $lb && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Metal of a net's routed wire, as {layer x0 y0 x1 y1}.
proc net_wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach box [[$shape getTechVia] getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Obstructions of a placed block, as {layer x0 y0 x1 y1} in the top.
proc block_obstructions {inst} {
  set transform [$inst getTransform]
  set boxes {}
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc routing_layer_next {name step} {
  set tech [ord::get_db_tech]
  set layer [$tech findRoutingLayer [expr {[[$tech findLayer $name] getRoutingLevel] + $step}]]
  return [expr {$layer eq "NULL" ? "" : [$layer getName]}]
}

# Gap between two boxes of one layer (0 where they meet).
proc box_gap {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {max($dx, $dy)}]
}

# Entries into partition pins that break the rules at the edge, as
# {net inst pin box side reason}.
proc faulty_pin_entries {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set entries {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set bx0 [$outline xMin]; set by0 [$outline yMin]; set bx1 [$outline xMax]; set by1 [$outline yMax]
    set obstructions [block_obstructions $inst]
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      set metal [net_wire_boxes $net]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          set layer [[$geometry getTechLayer] getName]
          set pitch [[$tech findLayer $layer] getPitch]
          set x0 [$rect xMin]; set y0 [$rect yMin]; set x1 [$rect xMax]; set y1 [$rect yMax]
          set pin [list $layer $x0 $y0 $x1 $y1]
          set side [expr {$x0 == $bx0 ? "west" : $x1 == $bx1 ? "east" : $y0 == $by0 ? "south" : $y1 == $by1 ? "north" : ""}]
          if {$side eq ""} {
            continue
          }
          # From outside: the net's metal on the pin's layer runs out past
          # the edge by a track pitch or more (a via's pad at the edge
          # reaches out less).
          set reached 0
          set outside 0
          foreach box $metal {
            if {[layer_boxes_overlap $box $pin]} {
              set reached 1
              lassign $box l mx0 my0 mx1 my1
              if {$mx0 <= $bx0 - $pitch || $mx1 >= $bx1 + $pitch || $my0 <= $by0 - $pitch || $my1 >= $by1 + $pitch} {
                set outside 1
              }
            }
          }
          if {!$reached || $outside} {
            continue
          }
          set reason ""
          # A via pad beside the partition's obstruction on its layer.
          foreach step {1 -1} {
            set other [routing_layer_next $layer $step]
            if {$other eq ""} {
              continue
            }
            set other_pitch [[$tech findLayer $other] getPitch]
            foreach box $metal {
              if {[lindex $box 0] ne $other || ![layer_boxes_overlap [lreplace $box 0 0 $layer] $pin]} {
                continue
              }
              foreach obstruction $obstructions {
                if {[lindex $obstruction 0] eq $other && [box_gap $box $obstruction] < $other_pitch} {
                  set reason "via pad on $other beside the partition's obstruction"
                }
              }
            }
          }
          # An obstruction that covers the pin's outer end alone.
          foreach obstruction $obstructions {
            lassign $obstruction l ox0 oy0 ox1 oy1
            if {$l ne $layer || ![layer_boxes_overlap $obstruction $pin]} {
              continue
            }
            set finger [expr {$side in {west east} ? ($oy0 >= $y0 && $oy1 <= $y1) : ($ox0 >= $x0 && $ox1 <= $x1)}]
            set at_edge [expr {($side eq "west" && $ox0 == $bx0) || ($side eq "east" && $ox1 == $bx1) || \
                               ($side eq "south" && $oy0 == $by0) || ($side eq "north" && $oy1 == $by1)}]
            if {$finger && $at_edge} {
              set reason "entry from within at an obstruction that covers the pin's end"
            }
          }
          if {$reason ne ""} {
            lappend entries [list $net [$inst getName] [[$iterm getMTerm] getName] $pin $side $reason]
          }
        }
      }
    }
  }
  return $entries
}

# Keep-outs for one entry: the pin on the layers above and below, and the
# pin's layer behind the pin's inner end.
proc pin_entry_keepout_boxes {entry gap_um depth_um} {
  lassign $entry net inst pin box side
  lassign $box layer x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set far [expr {$gap + round($depth_um * $dbu)}]
  set boxes {}
  foreach step {1 -1} {
    set other [routing_layer_next $layer $step]
    if {$other ne ""} {
      lappend boxes [list $other $x0 $y0 $x1 $y1]
    }
  }
  switch $side {
    west  { lappend boxes [list $layer [expr {$x1 + $gap}] $y0 [expr {$x1 + $far}] $y1] }
    east  { lappend boxes [list $layer [expr {$x0 - $far}] $y0 [expr {$x0 - $gap}] $y1] }
    south { lappend boxes [list $layer $x0 [expr {$y1 + $gap}] $x1 [expr {$y1 + $far}]] }
    north { lappend boxes [list $layer $x0 [expr {$y0 - $far}] $x1 [expr {$y0 - $gap}]] }
  }
  return $boxes
}

# A keep-out behind a pin that meets other metal, cut short one track pitch
# before that metal, or "" if less than a pitch is left.
proc keepout_short_of {box side shape} {
  lassign $box layer x0 y0 x1 y1
  lassign $shape l sx0 sy0 sx1 sy1
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  switch $side {
    west  { set x1 [expr {min($x1, $sx0 - $pitch)}] }
    east  { set x0 [expr {max($x0, $sx1 + $pitch)}] }
    south { set y1 [expr {min($y1, $sy0 - $pitch)}] }
    north { set y0 [expr {max($y0, $sy1 + $pitch)}] }
  }
  if {$x1 - $x0 < $pitch && $side in {west east} || $y1 - $y0 < $pitch && $side in {south north}} {
    return ""
  }
  return [list $layer $x0 $y0 $x1 $y1]
}

# Takes up the wires of the nets with faulty pin entries and places the
# keep-outs where no metal of another net, wire or supply, lies. Returns the
# keep-outs made.
proc reroute_faulty_pin_entries {gap_um depth_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set entries [faulty_pin_entries]
  set nets [lsort -unique [lmap entry $entries { [lindex $entry 0] getName }]]
  puts "faulty entries into partition pins: [llength $entries], nets [llength $nets]"
  foreach entry $entries {
    lassign $entry net inst pin box side reason
    puts "  [$net getName] at $inst/$pin ([lindex $box 0], $side edge): $reason"
  }
  set wanted {}
  foreach entry $entries {
    foreach box [pin_entry_keepout_boxes $entry $gap_um $depth_um] {
      # The last box is the one behind the pin.
      lappend wanted [list $box [expr {$box eq [lindex [pin_entry_keepout_boxes $entry $gap_um $depth_um] end] ? [lindex $entry 4] : ""}]]
    }
  }
  # Keep-outs that meet metal of another net are left out; one behind a pin
  # is cut short before that metal instead.
  foreach net [$block getNets] {
    if {[$net getName] in $nets} {
      continue
    }
    set metal [net_wire_boxes $net]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend metal [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set index 0
    foreach item $wanted {
      lassign $item box side
      foreach shape $metal {
        if {$box ne "" && [layer_boxes_overlap $shape $box]} {
          set box [expr {$side eq "" ? "" : [keepout_short_of $box $side $shape]}]
        }
      }
      lset wanted $index [list $box $side]
      incr index
    }
  }
  foreach name $nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  set keepouts {}
  set left_out 0
  foreach item $wanted {
    set box [lindex $item 0]
    if {$box eq ""} {
      incr left_out
      continue
    }
    lassign $box layer x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  puts "pin entry keep-outs: [llength $keepouts], left out where other metal lies: $left_out"
  return $keepouts
}

# ----------------------------------------------------------------------------
# Via stacks into edge pins, moved out past the partition's edge
# ----------------------------------------------------------------------------
# Where the detailed route still enters a partition's edge pin through a via
# from the layer above, and that via's pad on the upper layer lies within
# spacing of the partition's own metal (the banks' M6 wire 64 nm inside
# their edge), the via stack is moved along the pin's direction to the first
# track of the upper layer whose pad keeps the spacing to every obstruction
# of the partition on that layer, and the pin's layer runs from the old via
# position to the new one. The wire is written again path by path: every
# point that lay at the old via position, and the ends of wires that met
# there, move with the stack, and nothing else changes.

# A wire as a list of paths {layer type {item ...}}, each item one of
# {point x y}, {point_ext x y ext}, {tech_via name}, {rect dx0 dy0 dx1 dy1},
# {iterm iterm} or {bterm bterm}. Junctions, shorts, virtual wires, block
# vias and rules are not used by the detailed router's wires; a wire with
# any of them stops the stage.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        if {[$decoder getRule] ne "NULL"} {
          error "wire of [[$wire getNet] getName]: a path with a routing rule is not handled"
        }
        if {[llength $path]} { lappend paths $path }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType] {}]
      }
      4 { lset path 2 [concat [lindex $path 2] [list [concat point [$decoder getPoint]]]] }
      5 { lset path 2 [concat [lindex $path 2] [list [concat point_ext [$decoder getPoint_ext]]]] }
      7 { lset path 2 [concat [lindex $path 2] [list [list tech_via [[$decoder getTechVia] getName]]]] }
      8 { lset path 2 [concat [lindex $path 2] [list [concat rect [$decoder getRect]]]] }
      9 { lset path 2 [concat [lindex $path 2] [list [list iterm [$decoder getITerm]]]] }
      10 { lset path 2 [concat [lindex $path 2] [list [list bterm [$decoder getBTerm]]]] }
      12 { break }
      default {
        error "wire of [[$wire getNet] getName]: decoder code $op is not handled"
      }
    }
  }
  if {[llength $path]} { lappend paths $path }
  return $paths
}

proc write_wire_paths {wire paths} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer type items
    $encoder newPath [$tech findLayer $layer] $type
    foreach item $items {
      switch -- [lindex $item 0] {
        point     { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        point_ext { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
        tech_via  { $encoder addTechVia [$tech findVia [lindex $item 1]] }
        rect      { $encoder addRect {*}[lrange $item 1 4] }
        iterm     { $encoder addITerm [lindex $item 1] }
        bterm     { $encoder addBTerm [lindex $item 1] }
      }
    }
  }
  $encoder end
}

# Spacing on a routing layer between a shape of the given width and
# another shape of other_width, from the layer's spacing table (parallel
# run length 0) or its single spacing.
proc layer_spacing {layer width other_width} {
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [$layer findV55Spacing [expr {max($width, $other_width)}] 0]
  }
  return $spacing
}

# Metal on the given layers within a window, of every net but one and of
# the partitions (obstructions and pins), as {layer x0 y0 x1 y1 owner}:
# the owner is the signal net whose routed wire it is, and empty for metal
# that stays (supply wiring, partitions' obstructions and pins).
proc metal_near {net layers window} {
  set block [ord::get_db_block]
  lassign $window wx0 wy0 wx1 wy1
  set found {}
  set candidates {}
  foreach other [$block getNets] {
    if {$other eq $net} { continue }
    set boxes [net_wire_boxes $other]
    set fixed {}
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            lappend fixed [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] {}]
          }
        } else {
          lappend fixed [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] {}]
        }
      }
    }
    set owner [expr {[$other getSigType] in {POWER GROUND} ? "" : [$other getName]}]
    foreach box $boxes {
      lappend candidates [concat $box [list $owner]]
    }
    lappend candidates {*}$fixed
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach obstruction [block_obstructions $inst] {
      lappend candidates [concat $obstruction [list {}]]
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net} { continue }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL"} { continue }
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          lappend candidates [list [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] {}]
        }
      }
    }
  }
  foreach box $candidates {
    lassign $box l x0 y0 x1 y1
    if {$l in $layers && $x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
      lappend found $box
    }
  }
  return $found
}

# Moves the via stack of one faulty entry {net inst pin box side reason}.
# Returns the net's name followed by the nets whose wires were taken up, or
# nothing where the stack stays.
proc move_pin_entry_via {entry} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  lassign $entry net inst_name pin_name box side
  lassign $box layer x0 y0 x1 y1
  set pin_layer [$tech findLayer $layer]
  set upper_name [routing_layer_next $layer 1]
  set upper [$tech findLayer $upper_name]
  if {$side ni {north south} || [$pin_layer getDirection] ne "VERTICAL"} {
    puts "  [$net getName] at $inst_name/$pin_name: only vertical pins on a north or south edge are handled"
    return {}
  }
  set wire [$net getWire]
  set paths [wire_paths $wire]
  # The via from the pin's layer up, placed on the pin.
  set via_x ""
  foreach path $paths {
    lassign $path path_layer type items
    if {$path_layer ne $layer || [llength $items] != 2} { continue }
    lassign $items first second
    if {[lindex $first 0] ne "point" || [lindex $second 0] ne "tech_via"} { continue }
    lassign $first - x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set via_x $x
      set via_y $y
      set via_name [lindex $second 1]
    }
  }
  if {$via_x eq ""} {
    puts "  [$net getName] at $inst_name/$pin_name: no via on the pin"
    return {}
  }
  # The pad of the via on the upper layer, relative to the via's point.
  set pad {}
  foreach via_box [[$tech findVia $via_name] getBoxes] {
    if {[$via_box getTechLayer] eq $upper} {
      set pad [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
    }
  }
  lassign $pad px0 py0 px1 py1
  set pad_width [expr {min($px1 - $px0, $py1 - $py0)}]
  # Shapes of the stack after the move, for a candidate height y: the pin's
  # layer from the old via point up to the new via's pad, and the pads of
  # the vias and the wires of the upper layer at that height.
  set stack_points {}
  set upper_boxes {}
  foreach path $paths {
    lassign $path path_layer type items
    set last ""
    foreach item $items {
      if {[lindex $item 0] in {point point_ext}} {
        set last [lrange $item 1 2]
        if {[lindex $last 1] == $via_y && abs([lindex $last 0] - $via_x) <= 2 * [$upper getPitch]} {
          lappend stack_points [list $path_layer {*}$last]
        }
      } elseif {[lindex $item 0] eq "tech_via" && $last ne "" && [lindex $last 1] == $via_y \
                  && abs([lindex $last 0] - $via_x) <= 2 * [$upper getPitch]} {
        foreach via_box [[$tech findVia [lindex $item 1]] getBoxes] {
          if {[$via_box getTechLayer] eq $upper} {
            lappend upper_boxes [list [expr {[lindex $last 0] + [$via_box xMin]}] [$via_box yMin] \
                                   [expr {[lindex $last 0] + [$via_box xMax]}] [$via_box yMax]]
          }
        }
      }
    }
  }
  # The upper layer's shapes of the stack, relative to the via's height:
  # the via pads and the wires between them at the upper layer's width.
  set half [expr {[$upper getWidth] / 2}]
  set stack_xs [lmap point $stack_points { lindex $point 1 }]
  lappend upper_boxes [list [tcl::mathfunc::min {*}$stack_xs] -$half [tcl::mathfunc::max {*}$stack_xs] $half]
  set ux0 [tcl::mathfunc::min {*}[lmap b $upper_boxes { lindex $b 0 }]]
  set ux1 [tcl::mathfunc::max {*}[lmap b $upper_boxes { lindex $b 2 }]]
  set uy0 [tcl::mathfunc::min {*}[lmap b $upper_boxes { lindex $b 1 }]]
  set uy1 [tcl::mathfunc::max {*}[lmap b $upper_boxes { lindex $b 3 }]]
  set pin_half [expr {[$pin_layer getWidth] / 2}]
  set pin_pad 0
  foreach via_box [[$tech findVia $via_name] getBoxes] {
    if {[$via_box getTechLayer] eq $pin_layer} {
      set pin_pad [expr {max($pin_pad, abs([$via_box yMin]), abs([$via_box yMax]))}]
    }
  }
  # Metal of other nets and of the partitions on both layers near the pin.
  set inst [$block findInst $inst_name]
  set outward [expr {$side eq "north" ? 1 : -1}]
  set pitch [$upper getPitch]
  set reach [expr {40 * $pitch}]
  set window [list [expr {$via_x - 4 * $pitch}] [expr {$via_y - $reach}] [expr {$via_x + 4 * $pitch}] [expr {$via_y + $reach}]]
  set others [metal_near $net [list $layer $upper_name] $window]
  # The first track of the upper layer, outward from the via, where the
  # stack keeps the spacing to all metal that stays; routed signal wires in
  # its way are taken up and routed again, as few as the nearest such track
  # needs.
  # The net's own vias on the pin's column further out: a track within two
  # pitches of one of them would break the cut spacing, and a track at one
  # of them joins the stack there.
  set own_ys {}
  foreach path $paths {
    lassign $path path_layer type items
    if {[llength $items] == 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "tech_via"} {
      lassign [lindex $items 0] - x y
      if {$y != $via_y && abs($x - $via_x) <= 2 * $pitch} {
        lappend own_ys $y
      }
    }
  }
  set own_ys [lsort -unique -integer $own_ys]
  set new_y ""
  set blockers {}
  for {set k 1} {$k < 40 && $new_y eq ""} {incr k} {
    set y [expr {$via_y + $outward * $k * $pitch}]
    set near_own 0
    foreach own $own_ys {
      if {$own != $y && abs($own - $y) < 2 * $pitch} {
        set near_own 1
      }
    }
    if {$near_own} {
      continue
    }
    set shapes [list [list $upper_name [expr {$ux0}] [expr {$y + $uy0}] [expr {$ux1}] [expr {$y + $uy1}]] \
                  [list $layer [expr {$via_x - $pin_half}] [expr {min($via_y, $y) - $pin_pad}] \
                     [expr {$via_x + $pin_half}] [expr {max($via_y, $y) + $pin_pad}]]]
    set clear 1
    set in_way {}
    foreach shape $shapes {
      lassign $shape l sx0 sy0 sx1 sy1
      set width [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
      foreach other $others {
        lassign $other ol ox0 oy0 ox1 oy1 owner
        if {$ol ne $l} { continue }
        # The partition's metal that touches the pin is the pin's own.
        if {$l eq $layer && $owner eq "" && [box_gap [lrange $other 0 4] $box] == 0} { continue }
        set spacing [layer_spacing [$tech findLayer $l] $width [expr {min($ox1 - $ox0, $oy1 - $oy0)}]]
        if {[layer_boxes_overlap $shape $other] || [box_gap $shape [lrange $other 0 4]] < $spacing} {
          if {$owner eq ""} {
            set clear 0
            break
          }
          lappend in_way $owner
        }
      }
      if {!$clear} { break }
    }
    if {$clear} {
      set new_y $y
      set blockers [lsort -unique $in_way]
    }
  }
  if {$new_y eq ""} {
    puts "  [$net getName] at $inst_name/$pin_name: no track within 40 pitches is clear of fixed metal"
    return {}
  }
  # Points of the stack: at the via's height, within two upper pitches of it.
  set moved 0
  set new_paths {}
  foreach path $paths {
    lassign $path path_layer type items
    set new_items {}
    foreach item $items {
      if {[lindex $item 0] in {point point_ext}} {
        lassign $item kind x y
        if {$y == $via_y && abs($x - $via_x) <= 2 * $pitch} {
          lset item 2 $new_y
          incr moved
        }
      }
      lappend new_items $item
    }
    # A wire of the stack whose two ends now meet at a height other than a
    # joined stack's would fold back over the pin: the move stops there.
    set points [lmap item $new_items { expr {[lindex $item 0] in {point point_ext} ? [lrange $item 1 2] : [continue]} }]
    if {$new_items ne $items && [llength $points] == 2 && [lindex $points 0] eq [lindex $points 1] && $new_y ni $own_ys} {
      puts "  [$net getName] at $inst_name/$pin_name: a $path_layer wire of the stack would be left with no length"
      return {}
    }
    lappend new_paths [list $path_layer $type $new_items]
  }
  # Where the stack joined the net's own stack further out, the wire between
  # them on the layers above is left with no length and the vias are there
  # twice: both go. A joined stack that then leads nowhere on the layers
  # above the pin's goes too, since the pin's layer now runs through.
  set kept {}
  foreach path $new_paths {
    set points [lmap item [lindex $path 2] { expr {[lindex $item 0] in {point point_ext} ? [lrange $item 1 2] : [continue]} }]
    if {[llength $points] == 2 && [lindex $points 0] eq [lindex $points 1]} {
      continue
    }
    if {$path ni $kept} {
      lappend kept $path
    }
  }
  set new_paths $kept
  if {$new_y in $own_ys} {
    set top_name [routing_layer_next $upper_name 1]
    set stack_x0 [expr {$via_x - 2 * $pitch}]
    set stack_x1 [expr {$via_x + 2 * $pitch}]
    set leads_on 0
    foreach path $new_paths {
      lassign $path path_layer type items
      set points [lmap item $items { expr {[lindex $item 0] in {point point_ext} ? [lrange $item 1 2] : [continue]} }]
      set at_stack 0
      set away 0
      foreach point $points {
        lassign $point x y
        if {$y == $new_y && $x >= $stack_x0 && $x <= $stack_x1} {
          set at_stack 1
        } else {
          set away 1
        }
      }
      if {$at_stack && $away && ($path_layer eq $top_name || $path_layer eq $upper_name)} {
        set leads_on 1
      }
    }
    if {!$leads_on} {
      set kept {}
      foreach path $new_paths {
        lassign $path path_layer type items
        set points [lmap item $items { expr {[lindex $item 0] in {point point_ext} ? [lrange $item 1 2] : [continue]} }]
        set in_stack 1
        foreach point $points {
          lassign $point x y
          if {$y != $new_y || $x < $stack_x0 || $x > $stack_x1} {
            set in_stack 0
          }
        }
        set via [expr {[lsearch -index 0 $items tech_via] >= 0}]
        # Vias up from the pin's layer or the upper layer, and upper-layer
        # wires and patches, at the joined stack.
        if {$in_stack && (($via && $path_layer in [list $layer $upper_name]) || (!$via && $path_layer eq $upper_name))} {
          continue
        }
        lappend kept $path
      }
      puts "  [$net getName] at $inst_name/$pin_name: joined the net's stack at y [expr {$new_y / 1000.0}] um, which now leads nowhere above $layer and goes ([expr {[llength $new_paths] - [llength $kept]}] paths)"
      set new_paths $kept
    }
  }
  # The pin's layer from the old via point to the new one.
  lappend new_paths [list $layer ROUTED [list [list point $via_x $via_y] [list point $via_x $new_y]]]
  write_wire_paths $wire $new_paths
  puts "  [$net getName] at $inst_name/$pin_name: via stack moved from y [expr {$via_y / 1000.0}] to [expr {$new_y / 1000.0}] um ($moved points), with $layer between; wires taken up: [expr {[llength $blockers] ? [join $blockers {, }] : {none}}]"
  foreach name $blockers {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  return [list [$net getName] {*}$blockers]
}

# Moves the stacks of all faulty entries of the via kind. Returns a list of
# two lists: the nets whose stacks were moved, and the nets whose wires were
# taken up, to be routed again.
proc move_faulty_pin_entry_vias {} {
  set moved {}
  set taken_up {}
  set entries [faulty_pin_entries]
  foreach entry $entries {
    if {[string match "via pad on*" [lindex $entry 5]]} {
      set nets [move_pin_entry_via $entry]
      if {[llength $nets]} {
        lappend moved [lindex $nets 0]
        lappend taken_up {*}[lrange $nets 1 end]
      }
    }
  }
  puts "faulty entries after the route: [llength $entries], via stacks moved out: [llength $moved], wires taken up: [llength $taken_up]"
  return [list $moved $taken_up]
}

proc finish_pin_entries {args} {
  foreach obstruction $::pin_entry_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "pin entry keep-outs removed: [llength $::pin_entry_keepouts]"
  set ::pin_entry_keepouts {}
  trace remove execution detailed_route leave finish_pin_entries
  # Via stacks that the route left on pins beside the partitions' metal are
  # moved out, and the wires taken up for them are routed again. The route
  # may move a net whose stack was moved back onto its pin while it makes
  # way for the others; in a further round, the nets moved so far are held
  # (dont_touch) while the route runs, and released after it.
  lassign [split $::signal_layers -] bottom top
  set held {}
  for {set round 1} {$round <= 3} {incr round} {
    lassign [move_faulty_pin_entry_vias] moved taken_up
    if {![llength $taken_up]} {
      break
    }
    if {$round > 1} {
      set held [lsort -unique [concat $held $moved]]
      foreach name $held {
        [[ord::get_db_block] findNet $name] setDoNotTouch 1
      }
      puts "round $round: nets held while the route runs: [join $held {, }]"
    }
    detailed_route \
      -output_drc [results_file 7_eco.drc.rpt] \
      -bottom_routing_layer $bottom \
      -top_routing_layer $top \
      -or_seed 1 \
      -verbose 1
    foreach name $held {
      [[ord::get_db_block] findNet $name] setDoNotTouch 0
    }
    if {$round == 1} {
      set held $moved
    }
  }
  puts "faulty entries into partition pins left: [llength [faulty_pin_entries]]"
  # The route's own report counts the keep-outs as obstructions; the
  # stage's report is written again on the layout as it stays.
  drt::check_drc -output_file [results_file 7_eco.drc.rpt]
}

# The stage's detailed route follows this file; when it returns, the
# keep-outs go and the via stacks left beside the partitions' metal are
# moved out.
set pin_entry_keepouts [reroute_faulty_pin_entries $pin_entry_gap_um $pin_entry_depth_um]
trace add execution detailed_route leave finish_pin_entries
