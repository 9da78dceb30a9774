# ============================================================================
# place.tcl
# Stage 3: global placement, scan stitching, detailed placement
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lib $macros $block_views
read_db [check_file [results_file 2_floorplan.odb]]
read_constraints $::env(SDC)
set_analysis
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# Logic regions: once the cells have found their places, each joins a
# region, and a second pass draws the registers into their module's one.
set regions [file exists $flow_dir/$level/regions.tcl]
if {$regions} {
  source $flow_dir/$level/regions.tcl
  global_placement -incremental -timing_driven -density $place_density
  # Blockages that guided that pass alone (regions.tcl) go now.
  if {[info exists placement_guides]} {
    foreach blockage $placement_guides {
      odb::dbBlockage_destroy $blockage
    }
    puts "[llength $placement_guides] placement guide blockages removed after global placement"
  }
}

# Chains follow the placement. Every port then gets a buffer of its own,
# so that the wire outside sees one known load and driver, and the nets of
# ports that it skipped are held so that no later repair puts them onto
# logic; then scan_en
# and long nets are buffered, and setup is repaired with the placement's
# wire estimates.
scan_stitch $scan_chains $scan_band
check_constrained_endpoints
buffer_ports
set scan_ports {}
foreach chain $scan_chains {
  lappend scan_ports [lindex $chain 0] [lindex $chain 1]
}
hold_unbuffered_port_nets $scan_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
if {$regions} {
  assign_regions $region_modules
}
detailed_placement
global_connect
check_placement
check_supply_pins

estimate_parasitics -placement
report_utilisation [results_file 3_place.util.rpt]
report_timing_summary [results_file 3_place.timing.rpt]

write_db [results_file 3_place.odb]
write_def [results_file 3_place.def]
write_verilog [results_file 3_place.v]

if {$level eq "ccsc_top"} {
  source $flow_dir/$level/congestion.tcl
}
