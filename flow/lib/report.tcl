# ============================================================================
# report.tcl
# Utilisation, placed timing, band crossing reports and congestion pictures
# ============================================================================

# Utilisation as the specification defines it: standard-cell area (taps
# included, fillers not) over the core less the macro and block area.
proc report_utilisation {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area_unit [expr {double($dbu) * $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $area_unit}]
  set macro_area 0.0
  set cell_area 0.0
  set tap_area 0.0
  set cells 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $area_unit}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        incr flops
      }
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  set out [open $path w]
  puts $out [format "%-28s %12.1f um2" "core area" $core_area]
  puts $out [format "%-28s %12.1f um2" "macro area" $macro_area]
  puts $out [format "%-28s %12.1f um2" "core less macros" $free_area]
  puts $out [format "%-28s %12.1f um2" "standard-cell area" $cell_area]
  puts $out [format "%-28s %12.1f um2" "tap area" $tap_area]
  puts $out [format "%-28s %12d" "standard cells" $cells]
  puts $out [format "%-28s %12d" "flops" $flops]
  puts $out [format "%-28s %12.1f %%" "utilisation" [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]
  close $out
  puts [read [set in [open $path]]][close $in]
}

# Setup and hold with the current parasitics, OCV and uncertainty as set
# by set_analysis and the SDC: the worst over the loaded corners, then each
# corner on its own.
proc report_timing_summary {path} {
  set out [open $path w]
  puts $out [format "%-28s %9.3f ns" "worst setup slack" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $out [format "%-28s %9.3f ns" "total negative setup slack" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  puts $out [format "%-28s %9.3f ns" "worst hold slack" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  set scenes [sta::scenes]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      set corner [$scene name]
      puts $out [format "%-28s %9.3f ns" "$corner: worst setup slack" [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
      puts $out [format "%-28s %9.3f ns" "$corner: worst hold slack" [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
  }
  close $out
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $path.paths
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $path.paths
  report_checks -unconstrained -path_delay max -group_path_count 1 -digits 3 >> $path.paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path.paths
  puts [read [set in [open $path]]][close $in]
}

# Clock insertion delay and skew at each loaded corner: the mean arrival at
# the register clock pins (the latency that the top balances to), the
# earliest and latest arrival, the skew between registers joined by a path,
# and the arrival at each macro's clock pin.
proc report_clock_tree {path} {
  set out [open $path w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      puts $out [format "%-8s %-6s %-36s %8.1f ps" $corner $name "mean register insertion delay" \
        [mean_clock_arrival $name $corner]]
      sta::redirect_string_begin
      report_clock_latency -clocks $clock -scenes $corner -digits 1
      report_clock_skew -clocks $clock -scenes $corner -digits 1
      report_clock_skew -hold -clocks $clock -scenes $corner -digits 1
      puts $out [sta::redirect_string_end]
      foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} {
          continue
        }
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
          if {![sta::is_clock $pin]} {
            continue
          }
          sta::redirect_string_begin
          report_arrival -scene $corner -digits 1 $pin
          set text [sta::redirect_string_end]
          set head "($name ^) r "
          set at [string first $head $text]
          if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            puts $out [format "%-8s %-6s %-36s %8.1f ps" $corner $name "macro clock pin [get_full_name $pin]" $late]
          }
        }
      }
    }
  }
  close $out
  puts [read [set in [open $path]]][close $in]
}

# Nets that cross a vertical line between two heights, counted from the
# bounding box of their pins: the wires at one cut of a band.
proc count_crossing_nets {x y_low y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut [expr {round($x * $dbu)}]
  set low [expr {round($y_low * $dbu)}]
  set high [expr {round($y_high * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs 0] < $cut && [lindex $xs end] > $cut && [lindex $ys end] > $low && [lindex $ys 0] < $high} {
      incr count
    }
  }
  return $count
}

# Congestion picture: the use of LAYERS in each 0.57 um cell of the route
# guides against their tracks, from dark blue (empty) through green to
# yellow (full); overflowed gcell edges of the global route's report in red
# (only those of DIRECTION, Horizontal or Vertical, where one is given);
# partitions grey and placement blockages dark blue. Written as a PPM of one
# pixel a cell. The use counts the guides that cover a cell, and the
# capacity the layers' tracks across it, with no reserve taken off.
proc write_congestion_picture {guide_file layers overflow_report direction out_ppm} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set cell [expr {round(0.57 * $dbu)}]
  set tracks_per_cell 0.0
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set tracks_per_cell [expr {$tracks_per_cell + double($cell) / $pitch}]
  }
  array set use {}
  set guides [open $guide_file]
  while {[gets $guides line] >= 0} {
    set words [split $line]
    if {[llength $words] != 5 || [lindex $words 4] ni $layers} {
      continue
    }
    lassign $words x1 y1 x2 y2
    for {set y [expr {$y1 / $cell}]} {$y * $cell < $y2} {incr y} {
      for {set x [expr {$x1 / $cell}]} {$x * $cell < $x2} {incr x} {
        incr use($x,$y)
      }
    }
  }
  close $guides

  set die [$block getDieArea]
  set width  [expr {int(ceil([$die xMax] / double($cell)))}]
  set height [expr {int(ceil([$die yMax] / double($cell)))}]
  set pixels [lrepeat [expr {$width * $height}] {0 0 40}]
  foreach key [array names use] {
    lassign [split $key ,] x y
    if {$x >= $width || $y >= $height} {
      continue
    }
    set ratio [expr {min(1.0, $use($key) / $tracks_per_cell)}]
    set colour [list [expr {int(255 * max(0.0, 2 * $ratio - 1))}] [expr {int(255 * min(1.0, 2 * $ratio))}] \
      [expr {int(40 * (1 - $ratio))}]]
    lset pixels [expr {($height - 1 - $y) * $width + $x}] $colour
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {90 90 90}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {40 40 110}]
  }
  if {$overflow_report ne ""} {
    set report [open $overflow_report]
    set type ""
    while {[gets $report line] >= 0} {
      regexp {violation type: (\w+)} $line -> type
      if {$direction ne "" && ![string match -nocase $direction* $type]} {
        continue
      }
      if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list [expr {$x1 * $dbu}] [expr {$y1 * $dbu}] [expr {$x2 * $dbu}] [expr {$y2 * $dbu}] {255 0 0}]
      }
    }
    close $report
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 colour
    for {set y [expr {int($y1 / $cell)}]} {$y < min($height, int(ceil($y2 / double($cell))))} {incr y} {
      for {set x [expr {int($x1 / $cell)}]} {$x < min($width, int(ceil($x2 / double($cell))))} {incr x} {
        lset pixels [expr {($height - 1 - $y) * $width + $x}] $colour
      }
    }
  }
  set image [open $out_ppm w]
  fconfigure $image -translation binary
  puts -nonewline $image "P6\n$width $height\n255\n"
  foreach pixel $pixels {
    puts -nonewline $image [binary format ccc {*}$pixel]
  }
  close $image
}
