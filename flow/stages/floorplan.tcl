# ============================================================================
# floorplan.tcl
# Stage 2: outline, macros, grid, pins, scan swap
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lef $macros $blocks
read_kit_lib $macros
read_verilog [check_file $::env(NETLIST)]
link_design $level
read_constraints $::env(SDC)
set_analysis

source $flow_dir/$level/floorplan.tcl
check_macro_placement

# Pins: the base runs the pin plan; the final takes the base's pins as written.
if {$::env(PIN_FILE) ne ""} {
  source [check_file $::env(PIN_FILE)]
} else {
  source $flow_dir/$level/pins.tcl
}
check_pins

scan_swap $scan_exclude
global_connect
check_supply_pins

report_utilisation [results_file 2_floorplan.util.rpt]
write_db [results_file 2_floorplan.odb]
write_def [results_file 2_floorplan.def]
write_pin_file [results_file pins.tcl]
if {$level ne "ccsc_top"} {
  write_abstract_lef -bloat_occupied_layers [results_file $level.lef]
}
