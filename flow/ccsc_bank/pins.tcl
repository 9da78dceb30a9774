# ============================================================================
# pins.tcl
# Bank pin plan on the port edge
# ============================================================================

# All ports on the south edge, in data-flow order from west to east: the
# low record half under the west data macro, fill beats, the control
# groups, the merged event, write-back beats and
# the high record half under the east data macro.
set in_low      [lrange [bus_ports in_data*] 0 127]
set in_high     [lrange [bus_ports in_data*] 128 255]
set out_event   [lrange [bus_ports out_data*] 0 127]
set out_low     [lrange [bus_ports out_data*] 128 255]
set out_high    [lrange [bus_ports out_data*] 256 383]

set fill_group [concat [bus_ports fill_valid] [bus_ports fill_ready] [bus_ports {fill_slot*}] \
  [bus_ports fill_last] [bus_ports fill_err] [bus_ports {fill_data*}]]
set input_control [concat [bus_ports rst_n] [bus_ports {bank_id*}] [bus_ports scan_en] \
  [bus_ports {scan_in*}] [bus_ports in_valid] [bus_ports in_ready] [bus_ports in_update] \
  [bus_ports {in_engine*}] [bus_ports {in_flow*}] [bus_ports flush_req] [bus_ports flush_busy]]
set output_control [concat [bus_ports out_valid] [bus_ports {out_engine*}] [bus_ports disp_pop] \
  [bus_ports miss_credit] [bus_ports mr_valid] [bus_ports mr_ready] [bus_ports {mr_slot*}] \
  [bus_ports {mr_flow*}] [bus_ports idle] [bus_ports {scan_out*}]]
set writeback_group [concat [bus_ports wb_valid] [bus_ports wb_ready] [bus_ports wb_last] \
  [bus_ports wb_done] [bus_ports {wb_flow*}] [bus_ports {wb_data*}]]

set order [concat $in_low $out_low $fill_group $input_control \
  $output_control $out_event $writeback_group $in_high $out_high]

# The clock pin takes the middle of the edge, the rest fill both sides.
set middle [expr {$die_width / 2.0}]
set half   [expr {[llength $order] / 2}]
place_pin_row bottom 1.0 [expr {$middle - 0.3}] {M3 M5} [lrange $order 0 [expr {$half - 1}]]
place_pin_row bottom [expr {$middle - 0.1}] [expr {$middle + 0.1}] {M5} [bus_ports clk]
place_pin_row bottom [expr {$middle + 0.3}] [expr {$die_width - 1.0}] {M3 M5} [lrange $order $half end]
