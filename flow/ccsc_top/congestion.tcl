# ============================================================================
# congestion.tcl
# Global route of the placed top and band crossing count
# ============================================================================

# The band's worst cut runs north-south between the west and east banks.
# Its wires are counted from the pins of each net, then routed globally.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_bank [[$block findInst u_bank0] getBBox]
set east_bank [[$block findInst u_bank1] getBBox]
set south_bank [[$block findInst u_bank2] getBBox]
set cut_x  [expr {([$west_bank xMax] + [$east_bank xMin]) / 2.0 / $dbu}]
set band_y_low  [expr {[$south_bank yMax] / double($dbu)}]
set band_y_high [expr {[$west_bank yMin] / double($dbu)}]
set crossing [count_crossing_nets $cut_x $band_y_low $band_y_high]

# The router writes its congestion report only where edges overflow, so
# the overflow is read from its summary table as well.
file delete [results_file 3_place.congestion.rpt]
utl::teeStringBegin
global_route -allow_congestion -verbose \
  -congestion_report_file [results_file 3_place.congestion.rpt] \
  -guide_file [results_file 3_place.guide]
set route_log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "no congestion summary in the global route's output"
}
if {$overflow > 0 && ![file exists [results_file 3_place.congestion.rpt]]} {
  error "$overflow overflowed gcell edges, but no congestion report"
}

# Wires of the global route at the cut, by horizontal layer, against the
# layer's tracks across the band.
set routed [dict create]
set guides [open [results_file 3_place.guide]]
set cut [expr {round($cut_x * $dbu)}]
set low [expr {round($band_y_low * $dbu)}]
set high [expr {round($band_y_high * $dbu)}]
while {[gets $guides line] >= 0} {
  set words [split $line]
  if {[llength $words] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $words] == 5} {
    lassign $words x1 y1 x2 y2 layer
    if {$x1 < $cut && $x2 > $cut && $y2 > $low && $y1 < $high} {
      dict set routed $layer $net 1
    }
  }
}
close $guides

set out [open [results_file 3_place.band.rpt] w]
puts $out [format "band from y = %.3f to %.3f um, cut at x = %.3f um" $band_y_low $band_y_high $cut_x]
puts $out [format "nets crossing the cut: %d" $crossing]
puts $out [format "gcell edges overflowed by the global route: %d" $overflow]
puts $out "global route at the cut: layer, nets, tracks across the band"
foreach layer {M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin lines pitch
  set tracks [expr {int(($high - $low) / $pitch)}]
  set nets [expr {[dict exists $routed $layer] ? [dict size [dict get $routed $layer]] : 0}]
  puts $out [format "  %-3s %5d %5d  %5.1f %%" $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
}
close $out
puts [read [set in [open [results_file 3_place.band.rpt]]]][close $in]

# Congestion picture: the use of M4 and M6, the band's horizontal layers,
# in each 0.57 um cell of the route guides against their tracks, from dark
# blue (empty) through green to yellow (full); overflowed gcell edges in
# red; partitions grey and the keep-out dark blue. Written as a PPM of one
# pixel a cell; make turns it into a PNG.
set cell 570
set tracks_per_cell 0.0
foreach layer {M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin lines pitch
  set tracks_per_cell [expr {$tracks_per_cell + double($cell) / $pitch}]
}
array set use {}
set guides [open [results_file 3_place.guide]]
while {[gets $guides line] >= 0} {
  set words [split $line]
  if {[llength $words] != 5 || [lindex $words 4] ni {M4 M6}} {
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

proc paint {x1 y1 x2 y2 colour} {
  upvar pixels pixels width width height height cell cell
  for {set y [expr {int($y1 / $cell)}]} {$y < min($height, int(ceil($y2 / double($cell))))} {incr y} {
    for {set x [expr {int($x1 / $cell)}]} {$x < min($width, int(ceil($x2 / double($cell))))} {incr x} {
      lset pixels [expr {($height - 1 - $y) * $width + $x}] $colour
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {90 90 90}
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {40 40 110}
}
if {$overflow > 0} {
  set report [open [results_file 3_place.congestion.rpt]]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
      paint [expr {$x1 * $dbu}] [expr {$y1 * $dbu}] [expr {$x2 * $dbu}] [expr {$y2 * $dbu}] {255 0 0}
    }
  }
  close $report
}
set image [open [results_file 3_place.congestion.ppm] w]
fconfigure $image -translation binary
puts -nonewline $image "P6\n$width $height\n255\n"
foreach pixel $pixels {
  puts -nonewline $image [binary format ccc {*}$pixel]
}
close $image
