#!/usr/bin/env tclsh
# ============================================================================
# vt_share.tcl
# Threshold-voltage mix of a netlist against the SLVT limit
# ============================================================================
# Usage: tclsh scripts/vt_share.tcl NETLIST TOP [LIMIT_PERCENT]
#
# Counts the standard cells below TOP by threshold flavour (cell name suffix
# _ASAP7_75t_L, _R, _SL, _SRAM). Macros, black boxes and physical-only cells
# (taps, fill, decap) are not cells of the share. Exits 1 above the limit and
# 2 when the netlist can't be read as a whole.

proc fail {code message} {
  puts stderr "vt_share: $message"
  exit $code
}

if {[llength $argv] < 2 || [llength $argv] > 3} {
  fail 2 "usage: tclsh vt_share.tcl NETLIST TOP \[LIMIT_PERCENT\]"
}
lassign $argv netlist top limit
if {$limit eq ""} {
  set limit 32
}
if {![file readable $netlist]} {
  fail 2 "can't read $netlist"
}

set channel [open $netlist]
set text [read $channel]
close $channel

# Comments, attributes and escaped names
regsub -all {/\*.*?\*/} $text { } text
regsub -all {//[^\n]*} $text { } text
regsub -all {\(\*.*?\*\)} $text { } text
regsub -all {\\\S+} $text {escaped_name} text

# Instances per module
set keywords {input output inout wire reg tri wand wor supply0 supply1 assign parameter localparam defparam genvar integer}
set found 0
foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
  if {![regexp {\mmodule\s+([A-Za-z_][\w$]*)} $chunk header name]} {
    fail 2 "endmodule without module in $netlist"
  }
  incr found
  set body [string range $chunk [expr {[string first $header $chunk] + [string length $header]}] end]
  set cells($name) {}
  set statements [split $body ";"]
  # the first statement is the port list
  foreach statement [lrange $statements 1 end] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    set first [lindex [regexp -inline {^[A-Za-z_][\w$]*} $statement] 0]
    if {$first in $keywords} continue
    if {![regexp {^([A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?([A-Za-z_][\w$]*)(?:\s*\[[^\]]*\])?\s*\(} $statement -> cell instance]} {
      fail 2 "unparsed statement in module $name: [string range $statement 0 80]"
    }
    lappend cells($name) $cell
  }
}
if {!$found} {
  fail 2 "no module in $netlist"
}
if {![info exists cells($top)]} {
  fail 2 "no module $top in $netlist"
}

# Leaf cells below the top, each module expanded where it is instantiated
proc expand {module depth} {
  upvar #0 cells cells leaves leaves
  if {$depth > 64} {
    fail 2 "instance nesting deeper than 64 below $module"
  }
  foreach cell $cells($module) {
    if {[info exists cells($cell)]} {
      expand $cell [expr {$depth + 1}]
    } else {
      dict incr leaves $cell
    }
  }
}
set leaves {}
expand $top 0

# Count by flavour
set flavours {L LVT R RVT SL SLVT SRAM SRAM}
foreach {suffix label} $flavours {
  set count($label) 0
}
set others 0
set physical 0
dict for {cell number} $leaves {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical $number
  } elseif {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $cell -> suffix]} {
    incr count([dict get $flavours $suffix]) $number
  } elseif {[regexp {_ASAP7_} $cell]} {
    fail 2 "standard cell $cell has no known flavour"
  } else {
    incr others $number
  }
}
set total 0
foreach {suffix label} $flavours {
  incr total $count($label)
}
if {$total == 0} {
  fail 2 "no standard cell below $top"
}

puts [format "%-6s %8s %7s" flavour cells share]
foreach {suffix label} $flavours {
  puts [format "%-6s %8d %6.2f%%" $label $count($label) [expr {100.0 * $count($label) / $total}]]
}
puts [format "%-6s %8d" total $total]
puts "not counted: $others macro or block instances, $physical physical-only cells"

set share [expr {100.0 * $count(SLVT) / $total}]
if {$share > $limit} {
  puts [format "FAIL: SLVT %.2f%% of cells, above %s%%" $share $limit]
  exit 1
}
puts [format "PASS: SLVT %.2f%% of cells, at most %s%%" $share $limit]
