# ============================================================================
# final.tcl
# Change 1: fill, extraction and the files of the changed bank
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lib $macros $block_views $repair_corners
read_db [check_file [results_file 8_3_repair.odb]]
read_constraints_after_tree $::env(SDC)
set_analysis

write_layout 8_change1 $fill_cells
