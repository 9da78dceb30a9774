# ============================================================================
# eco.tcl
# Last repairs on the routed bank
# ============================================================================

# On the extracted wires of the final layout: slew and load limits, then
# setup at the slow corner and hold at both, with no margin beyond the
# SDC's uncertainty. Only violations are repaired, so a layout that meets
# every limit keeps its cells.
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 0
