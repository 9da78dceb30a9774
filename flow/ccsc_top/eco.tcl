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
