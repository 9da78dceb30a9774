# ============================================================================
# clock.tcl
# SRAM clock pins on the register tree
# ============================================================================

# Takes the SRAMs' clock pins off the clock net before the tree is built,
# so that the tree builder does not put them on a macro tree of their own,
# clocked well before the flops. Returns {iterm net} pairs.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" \
          || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend detached [list $iterm $net]
          $iterm disconnect
        }
      }
    }
  }
  puts "macro clock pins detached: [llength $detached]"
  return $detached
}

# Joins each detached SRAM clock pin to the leaf net of the nearest flop on
# the same clock, so that it shares the flops' latency.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match *DF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$clock_pin getNet]]
  }
  foreach pair $detached {
    lassign $pair iterm root_net
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_distance 1e30
    foreach flop $flops {
      lassign $flop x y net
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
  puts "macro clock pins attached to leaf nets: [llength $detached]"
}
