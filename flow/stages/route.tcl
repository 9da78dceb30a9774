# ============================================================================
# route.tcl
# Stage 5: detailed route on the global route's guides
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lib $macros $block_views $repair_corners
read_db [check_file [results_file 5_1_grt.odb]]
read_constraints_after_tree $::env(SDC)
set_analysis
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -output_drc [results_file 5_route.drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed 1 \
  -verbose 1

if {[check_antennas]} {
  repair_antennas -jumper_only -ratio_margin 30
  detailed_route -output_drc [results_file 5_route.drc.rpt] -or_seed 1 -verbose 1
  check_antennas
}
check_placement

write_db [results_file 5_route.odb]
write_def [results_file 5_route.def]
