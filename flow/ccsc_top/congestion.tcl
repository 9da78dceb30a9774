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

# Congestion picture of M4 and M6, the band's horizontal layers
# (write_congestion_picture in the flow library); make turns it into a PNG.
write_congestion_picture [results_file 3_place.guide] {M4 M6} \
  [expr {$overflow > 0 ? [results_file 3_place.congestion.rpt] : ""}] {} \
  [results_file 3_place.congestion.ppm]
