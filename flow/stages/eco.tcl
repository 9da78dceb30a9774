# ============================================================================
# eco.tcl
# Stage 7: repairs on the finished layout, on its extracted wires
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lib $macros $block_views $repair_corners
read_db [check_file [results_file 6_final.odb]]
read_constraints_after_tree $::env(SDC)
set_analysis
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef [check_file [results_file 6_final.spef]]

# The level's repairs run between the start and end of an incremental
# global route, so that only the nets they touch are routed again. Cells
# that the repairs left as they were are locked while the new and resized
# ones are legalised.
remove_fillers
set masters [placed_masters]
global_route -start_incremental
source $flow_dir/$level/eco.tcl
set standing [lock_unchanged $masters]
detailed_placement
unlock_placement $standing
global_route -end_incremental
detailed_route \
  -output_drc [results_file 7_eco.drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed 1 \
  -verbose 1

write_layout 7_eco $fill_cells
