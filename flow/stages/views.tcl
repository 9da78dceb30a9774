# ============================================================================
# views.tcl
# Partition abstract and slow-corner timing view
# ============================================================================

# Run in a session of its own, with one corner loaded and the SDC read
# without input drivers, since the top adds its own.
set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lib $macros
read_db [check_file [results_file 3_place.odb]]
read_constraints $::env(SDC)
set_analysis
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers [results_file $level.place.lef]
write_timing_model -library_name ${level}_slow [results_file ${level}_slow.lib]
