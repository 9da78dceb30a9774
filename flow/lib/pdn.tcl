# ============================================================================
# pdn.tcl
# Supply connections and the partition power grid
# ============================================================================

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Partition grid: M1/M2 rails on every row, M5 and M6 straps over the whole
# outline, SRAMs included, and supply pins on M6 for the top's M7 straps.
# The SRAMs' M4 supply bars join the M5 straps that cross them.
# Pitches are whole numbers of sites (M5) and rows (M6); offsets keep a strap
# clear of each edge, so that port pins and the top's vias have room.
proc partition_grid {macros m5_pitch m5_offset m6_pitch m6_offset} {
  connect_supplies

  define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.552 -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo 0.5
  add_pdn_connect -grid sram -layers {M4 M5}

  pdngen
}

# Rail ends at routing obstructions
# pdngen stops a rail short of a routing obstruction of its layer (the
# top's keep-out) by the layer's spacing alone. A corner of the
# obstruction can then lie within the end-of-line keep-out of the rail's
# end, which the router's check reports: the VSS rail on the top's north
# edge ended 18 nm from the north-west corner of the keep-out's M2
# obstruction. Each such end of a supply wire on LAYER is cut back until
# every obstruction corner lies more than AHEAD_UM beyond it (or more than
# SIDE_UM beside its sides), and a via array on the wire loses the cut
# columns that would stand past the new end; its other cuts keep their
# places. Returns the number of ends cut back.
proc clear_rail_ends {layer_name ahead_um side_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set ahead [expr {round($ahead_um * $dbu)}]
  set side  [expr {round($side_um * $dbu)}]
  set corners {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] {
        lappend corners [list $x $y]
      }
    }
  }
  # The ends to cut back are found first, then cut: a via array that is
  # shortened is written anew.
  set work {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        set x0 [$wire xMin]; set y0 [$wire yMin]; set x1 [$wire xMax]; set y1 [$wire yMax]
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        # Along the wire (a) and across it (b).
        if {$horizontal} {
          lassign [list $x0 $x1 $y0 $y1] a0 a1 b0 b1
        } else {
          lassign [list $y0 $y1 $x0 $x1] a0 a1 b0 b1
        }
        set new_a0 $a0
        set new_a1 $a1
        foreach corner $corners {
          lassign $corner cx cy
          lassign [expr {$horizontal ? [list $cx $cy] : [list $cy $cx]}] ca cb
          if {$cb < $b0 - $side || $cb > $b1 + $side} {
            continue
          }
          if {$ca >= $a1 && $ca - $a1 <= $ahead} {
            set new_a1 [expr {min($new_a1, $ca - $ahead - 1)}]
          }
          if {$ca <= $a0 && $a0 - $ca <= $ahead} {
            set new_a0 [expr {max($new_a0, $ca + $ahead + 1)}]
          }
        }
        if {$new_a0 == $a0 && $new_a1 == $a1} {
          continue
        }
        if {$new_a1 - $new_a0 < [$layer getWidth]} {
          error "supply wire $layer_name $x0 $y0 $x1 $y1 of [$net getName]: nothing left after cutting back its ends"
        }
        lappend work [list $net $swire $wire $horizontal $a0 $a1 $b0 $b1 $new_a0 $new_a1]
      }
    }
  }
  foreach item $work {
    lassign $item net swire wire horizontal a0 a1 b0 b1 new_a0 new_a1
    set x0 [$wire xMin]; set y0 [$wire yMin]; set x1 [$wire xMax]; set y1 [$wire yMax]
    set type [$wire getWireShapeType]
    set kept [expr {$horizontal ? [list $new_a0 $y0 $new_a1 $y1] : [list $x0 $new_a0 $x1 $new_a1]}]
    foreach end [list [list $a0 $new_a0] [list $new_a1 $a1]] {
      lassign $end from to
      if {$from != $to} {
        shorten_via_arrays $net $layer $horizontal $b0 $b1 $from $to $new_a0 $new_a1
      }
    }
    odb::dbSBox_destroy $wire
    odb::dbSBox_create $swire $layer {*}$kept $type
    puts [format "supply wire end cut back: %s %s %.3f %.3f %.3f %.3f to %.3f %.3f %.3f %.3f um" \
      [$net getName] $layer_name {*}[lmap v [list $x0 $y0 $x1 $y1] { expr {$v / double($dbu)} }] \
      {*}[lmap v $kept { expr {$v / double($dbu)} }]]
  }
  puts "supply wire ends on $layer_name cut back from obstruction corners: [llength $work]"
  return [llength $work]
}

# Via arrays of NET whose shapes on LAYER reach into the part FROM to TO
# (along the wire; B0 to B1 across it) that is cut off a wire that now
# runs from KEEP0 to KEEP1: each loses the cut columns (rows on a vertical
# wire) that stand past the new end, and moves by half a cut pitch for each
# one, so that the cuts left keep their places.
proc shorten_via_arrays {net layer horizontal b0 b1 from to keep0 keep1} {
  set block [ord::get_db_block]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      set shape [expr {$via eq "NULL" ? [$box getTechVia] : $via}]
      lassign [$box getViaXY] x y
      set reach {}
      foreach via_box [$shape getBoxes] {
        if {[$via_box getTechLayer] ne $layer} {
          continue
        }
        set reach [expr {$horizontal ? [list [expr {$x + [$via_box xMin]}] [expr {$x + [$via_box xMax]}] \
                                            [expr {$y + [$via_box yMin]}] [expr {$y + [$via_box yMax]}]] \
                                     : [list [expr {$y + [$via_box yMin]}] [expr {$y + [$via_box yMax]}] \
                                            [expr {$x + [$via_box xMin]}] [expr {$x + [$via_box xMax]}]]}]
      }
      if {$reach eq ""} {
        continue
      }
      lassign $reach r0 r1 rb0 rb1
      if {$rb1 <= $b0 || $rb0 >= $b1 || $r1 <= $from || $r0 >= $to} {
        continue
      }
      if {$via eq "NULL" || ![$via hasParams]} {
        error "[$net getName]: via [$shape getName] at $x $y stands on the cut end of a supply wire, and only generated via arrays can be shortened"
      }
      set params [$via getViaParams]
      set columns [expr {$horizontal ? [$params getNumCutCols] : [$params getNumCutRows]}]
      set pitch [expr {$horizontal ? [$params getXCutSize] + [$params getXCutSpacing] : [$params getYCutSize] + [$params getYCutSpacing]}]
      # Columns that stand past the new end, and the direction they go from.
      set drop 0
      if {$r1 > $keep1} {
        set drop [expr {int(ceil(($r1 - $keep1) / double($pitch)))}]
        set shift [expr {-$drop * $pitch / 2}]
      } else {
        set drop [expr {int(ceil(($keep0 - $r0) / double($pitch)))}]
        set shift [expr {$drop * $pitch / 2}]
      }
      if {$drop >= $columns} {
        error "[$net getName]: via [$via getName] at $x $y has no cut left inside the supply wire"
      }
      if {$horizontal} {
        $params setNumCutCols [expr {$columns - $drop}]
      } else {
        $params setNumCutRows [expr {$columns - $drop}]
      }
      set name "[$via getName]_less$drop"
      set shorter [$block findVia $name]
      if {$shorter eq "NULL"} {
        set shorter [odb::dbVia_create $block $name]
        $shorter setViaGenerateRule [$via getViaGenerateRule]
        $shorter setViaParams $params
      }
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$horizontal} {
        odb::dbSBox_create $swire $shorter [expr {$x + $shift}] $y $type
      } else {
        odb::dbSBox_create $swire $shorter $x [expr {$y + $shift}] $type
      }
      puts "  via array [$via getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]: $drop of $columns cut columns left out ($name)"
    }
  }
}

# Supply wires and pins past the outline
# pdngen's straps in a channel between two partitions (the top's M7 pair
# between the south banks) can start a few nanometres outside the die, and
# the supply pins that it draws on them then reach past the outline too.
# Each supply wire and pin shape on one of LAYERS that crosses the die's
# edge is cut back to the edge; a via on one of LAYERS that stands past the
# edge is an error, since cutting the wire would leave it without metal.
# The rails and straps of the other layers are left as drawn: the M1 and M2
# rails of the edge rows lie on the die's edge, half of their width outside
# it, and cutting them would halve their width. Their pin shapes that cross
# the edge (the rails' ends at the die's corners, 18 x 18 nm) are left out
# of the pins, which keep their other shapes. Returns the number of pin
# and wire shapes cut or left out.
proc clip_supply_to_die {layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx0 dy0 dx1 dy1
  set cut 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set x0 [$wire xMin]; set y0 [$wire yMin]; set x1 [$wire xMax]; set y1 [$wire yMax]
        if {$x0 >= $dx0 && $y0 >= $dy0 && $x1 <= $dx1 && $y1 <= $dy1} {
          continue
        }
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          set shape [expr {$via eq "NULL" ? [$wire getTechVia] : $via}]
          foreach via_box [$shape getBoxes] {
            set via_layer [$via_box getTechLayer]
            if {$via_layer ne "NULL" && [$via_layer getName] in $layers} {
              error "[$net getName]: supply via at $x0 $y0 on [$via_layer getName] stands past the die's edge"
            }
          }
          continue
        }
        if {[[$wire getTechLayer] getName] ni $layers} {
          continue
        }
        set kept [list [expr {max($x0, $dx0)}] [expr {max($y0, $dy0)}] [expr {min($x1, $dx1)}] [expr {min($y1, $dy1)}]]
        set layer [$wire getTechLayer]
        set type [$wire getWireShapeType]
        odb::dbSBox_destroy $wire
        odb::dbSBox_create $swire $layer {*}$kept $type
        puts [format "supply wire cut back to the die: %s %s %.3f %.3f %.3f %.3f to %.3f %.3f %.3f %.3f um" \
          [$net getName] [$layer getName] {*}[lmap v [list $x0 $y0 $x1 $y1] { expr {$v / double($dbu)} }] \
          {*}[lmap v $kept { expr {$v / double($dbu)} }]]
        incr cut
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        set crossing 0
        foreach box [$bpin getBoxes] {
          set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
          set layer [$box getTechLayer]
          set past [expr {$x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1}]
          if {[$layer getName] ni $layers} {
            # A rail's pin stub on the die's corner: left out of the pin.
            if {$past} {
              incr crossing
            } else {
              lappend boxes [list $layer $x0 $y0 $x1 $y1]
            }
            continue
          }
          if {$past} {
            incr crossing
          }
          lappend boxes [list $layer [expr {max($x0, $dx0)}] [expr {max($y0, $dy0)}] \
                              [expr {min($x1, $dx1)}] [expr {min($y1, $dy1)}]]
        }
        if {!$crossing} {
          continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        if {[llength $boxes] > 0} {
          set new [odb::dbBPin_create $bterm]
          foreach box $boxes {
            odb::dbBox_create $new {*}$box
          }
          $new setPlacementStatus $status
        }
        if {[llength [$bterm getBPins]] == 0} {
          error "supply pin [$bterm getName]: no shape left inside the die"
        }
        puts "supply pin [$bterm getName]: $crossing shapes cut back to the die or left out"
        incr cut $crossing
      }
    }
  }
  puts "supply shapes cut back to the die: $cut"
  return $cut
}
