# ============================================================================
# derate.sdc
# On-chip variation derates shared by every level
# ============================================================================

# cells and nets
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# SRAMs with a typical view only
foreach macro $macros {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}
