# ============================================================================
# cts.tcl
# Stage 4: clock tree, budgets on the tree, repair
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lib $macros $block_views $repair_corners
read_db [check_file [results_file 3_place.odb]]
read_constraints $::env(SDC)
set_analysis
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/$level/clock.tcl
detailed_placement
scan_stitch $scan_chains $scan_band 1

# The port budgets count from the mean clock arrival at the registers,
# which only the built tree gives, so the SDC is read again before repair.
# From here on, setup repair sizes and buffers but swaps no pins and
# rebuilds no logic cone: the sign-off equivalence check pairs registers by
# name, and after cones rebuilt here it found eight registers whose next
# state it could not match to the synthesised netlist.
read_constraints_after_tree $::env(SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_tree [results_file 4_cts.clock.rpt]
report_utilisation [results_file 4_cts.util.rpt]
report_timing_summary [results_file 4_cts.timing.rpt]

write_db [results_file 4_cts.odb]
write_def [results_file 4_cts.def]
