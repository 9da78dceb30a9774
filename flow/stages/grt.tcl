# ============================================================================
# grt.tcl
# Stage 5.1: global route, repair on its wires, antennas
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lib $macros $block_views $repair_corners
read_db [check_file [results_file 4_cts.odb]]
read_constraints_after_tree $::env(SDC)
set_analysis
set_routing_layers -signal $signal_layers -clock $clock_layers
# routing_adjustment is one share for every signal layer, or a list of
# {layers share} pairs (the top).
if {[llength $routing_adjustment] == 1} {
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
} else {
  foreach pair $routing_adjustment {
    lassign $pair layers share
    set_global_routing_layer_adjustment $layers $share
  }
}

global_route -congestion_report_file [results_file 5_1_grt.congestion.rpt] -verbose

# Repair on the routed estimate; only the nets that the repairs touch are
# routed again.
estimate_parasitics -global_routing
global_route -start_incremental
# A level whose setup.tcl sets grt_repair_design to 0 leaves slew and load
# to the clock tree stage's repair (the top, whose reason is given there).
if {![info exists grt_repair_design] || $grt_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file [results_file 5_1_grt.congestion.rpt]

# Antennas are cured with metal bridges, since ASAP7 has no diode cell.
# Its technology LEF states no antenna rules, so the check finds none there.
if {[check_antennas]} {
  repair_antennas -jumper_only -ratio_margin 30
  check_antennas
}

global_connect
check_placement
check_supply_pins
estimate_parasitics -global_routing
report_clock_tree [results_file 5_1_grt.clock.rpt]
report_utilisation [results_file 5_1_grt.util.rpt]
report_timing_summary [results_file 5_1_grt.timing.rpt]

# Congestion pictures by direction at a level whose setup.tcl asks for
# them: horizontal layers with the horizontal overflow, vertical layers
# with the vertical overflow, from the guides of the last route.
if {[info exists congestion_pictures] && $congestion_pictures} {
  write_guides [results_file 5_1_grt.guide]
  set overflow_report [results_file 5_1_grt.congestion.rpt]
  if {![file exists $overflow_report]} {
    set overflow_report ""
  }
  write_congestion_picture [results_file 5_1_grt.guide] {M2 M4 M6} $overflow_report Horizontal \
    [results_file 5_1_grt.congestion_h.ppm]
  write_congestion_picture [results_file 5_1_grt.guide] {M3 M5 M7} $overflow_report Vertical \
    [results_file 5_1_grt.congestion_v.ppm]
}

write_db [results_file 5_1_grt.odb]
write_def [results_file 5_1_grt.def]
