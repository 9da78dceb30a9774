# ============================================================================
# route.tcl
# Change 1: route the patched nets, every other wire held
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/change1/held_wires.tcl
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lib $macros $block_views $repair_corners
read_db [check_file [results_file 8_1_patch.odb]]
read_constraints_after_tree $::env(SDC)
set_analysis

set route_nets [read_net_list [check_file [results_file 8_1_patch.nets]]]
puts "nets to route: [llength $route_nets]"
route_patch $route_nets M6 [results_file 8_2_route.drc.rpt] $routing_adjustment
check_antennas

write_db [results_file 8_2_route.odb]
write_def [results_file 8_2_route.def]
