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

# The patch's nets are globally routed in the lower layers, so that M5 and
# M6 keep the release's wires where they can. The detailed route may reach
# M6, since the router routes anew every net with wire above its top layer,
# and the nets that gained or lost a pin keep their sound wires: only the
# new connections are added, and wire near the bank's edge stays.
set guide_layers M2-M4
set route_layers $signal_layers
set_routing_layers -signal $guide_layers -clock $guide_layers

set route_nets [read_net_list [check_file [results_file 8_1_patch.nets]]]
puts "nets to route: [llength $route_nets]"

route_held $route_nets $guide_layers $route_layers $routing_adjustment [results_file 8_2_route.drc.rpt]
check_antennas

write_db [results_file 8_2_route.odb]
write_def [results_file 8_2_route.def]
