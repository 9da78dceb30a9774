# ============================================================================
# top.tcl
# Change 1: the final top's release database written again
# ============================================================================

# The final top is not laid out again: its release 1.0 database is read and
# written as the change's DEF, which the top's GDS is streamed from with the
# changed bank's GDS.
set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}

read_db [check_file $::env(TOP_START)]
write_def [results_file 8_change1.def]
