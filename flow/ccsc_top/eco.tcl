# ============================================================================
# eco.tcl
# Last repairs on the routed database
# ============================================================================

# Not yet run: the routed database does not exist. The stage reads
# 5_route.odb with the sign-off parasitics of each corner, repairs what
# sign-off lists, and reroutes only the nets whose pins changed.
read_db [check_file [results_file 5_route.odb]]
read_constraints $::env(SDC)
set_analysis
set_propagated_clock [all_clocks]

global_route -start_incremental
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental
detailed_route

write_db [results_file 6_eco.odb]
write_def [results_file 6_eco.def]
