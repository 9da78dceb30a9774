# ============================================================================
# report.tcl
# Utilisation, placed timing and band crossing reports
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
