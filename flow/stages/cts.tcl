# ============================================================================
# cts.tcl
# Stage 4: clock tree and placement legalisation
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lib $macros $block_views
read_db [check_file [results_file 3_place.odb]]
read_constraints $::env(SDC)
set_analysis
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/$level/clock.tcl
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 3 > [results_file 4_cts.skew.rpt]
report_utilisation [results_file 4_cts.util.rpt]
report_timing_summary [results_file 4_cts.timing.rpt]

write_db [results_file 4_cts.odb]
write_def [results_file 4_cts.def]
