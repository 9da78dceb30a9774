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

proc remove_pin_entry_keepouts {args} {
  foreach obstruction $::pin_entry_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "pin entry keep-outs removed: [llength $::pin_entry_keepouts]"
  set ::pin_entry_keepouts {}
  trace remove execution detailed_route leave remove_pin_entry_keepouts
  # The route's own report counts the keep-outs as obstructions; the
  # stage's report is written again on the layout as it stays.
  drt::check_drc -output_file [results_file 7_eco.drc.rpt]
}

# The stage's detailed route follows this file; the keep-outs go when it
# returns.
set pin_entry_keepouts [reroute_faulty_pin_entries $pin_entry_gap_um $pin_entry_depth_um]
trace add execution detailed_route leave remove_pin_entry_keepouts
