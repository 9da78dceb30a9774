# ============================================================================
# views.tcl
# Partition abstract or one corner's timing view
# ============================================================================

# Each view is written in a session of its own, with one corner loaded and
# the SDC read without input drivers, since the top adds its own: with
# several corners loaded, every view would get the slow clock-to-output.
# VIEW_SOURCE names the stage (3_place, or the routed hand-off, whose SPEF
# is read), and VIEW_LEF or VIEW_CORNER with VIEW_LIB the file to write.
set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
set source $::env(VIEW_SOURCE)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

# The abstract keeps the partition's own shapes within edge_detail_um of
# its edge, grown by the bloat factor (10) so that shapes closer than a
# spacing merge, and closes each busy layer further in. The stock abstract
# blocks every layer in use over the whole partition and shuts the pins
# in, so that the top's router cannot close around them.
set edge_detail_um 2

if {[info exists ::env(VIEW_LEF)]} {
  read_kit_lib $macros
  read_db [check_file [results_file $source.odb]]
  write_abstract_lef -bloat_factor 10 -edge_detail $edge_detail_um $::env(VIEW_LEF)
  exit
}

set corner $::env(VIEW_CORNER)
read_kit_lib $macros {} $corner
read_db [check_file [results_file $source.odb]]
if {[file exists [results_file $source.spef]]} {
  read_constraints_after_tree $::env(SDC)
  set_analysis
  read_spef [results_file $source.spef]
} else {
  read_constraints $::env(SDC)
  set_analysis
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $::env(VIEW_LIB)
