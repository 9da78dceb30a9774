# ============================================================================
# clock.tcl
# SRAM clock pins on the register tree
# ============================================================================

# The tree builder balances the SRAMs' clock pins with the registers. A
# macro tree of their own would clock them well apart from the flops, and
# every SRAM input would then need hold buffers, so the run stops if an
# SRAM's clock pin lies more than LIMIT ps from the registers' mean arrival
# at the given corner.
proc check_macro_clocks {clock corner limit} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock $corner]
  set faults {}
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set arrival [clock_pin_arrival $pin $clock $corner]
      incr checked
      if {$arrival eq "" || abs($arrival - $mean) > $limit} {
        lappend faults "[get_full_name $pin] at $arrival ps"
      }
    }
  }
  if {[llength $faults]} {
    error "SRAM clock pins off the register tree (mean [format %.1f $mean] ps): [join $faults {, }]"
  }
  puts [format "SRAM clock pins within %s ps of the registers' mean arrival (%.1f ps): %d" $limit $mean $checked]
}

# Latest arrival of the rising clock edge at a pin, in ps, at one corner.
proc clock_pin_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}
