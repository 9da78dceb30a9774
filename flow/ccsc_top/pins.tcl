# ============================================================================
# pins.tcl
# Top pin plan by interface and edge
# ============================================================================

# West edge: record return below the clock, event stream above it, both
# at the band's level beside the return buffer and the ingress; the clock
# enters level with the band, with reset and scan beside it.
set clock_y  [expr {($band_low + $band_high) / 2.0}]
set return_ports [concat [bus_ports ret_valid] [bus_ports {ret_engine*}] [bus_ports ret_credit] \
  [bus_ports {ret_data*}]]
set event_ports [concat [bus_ports evt_valid] [bus_ports evt_ready] [bus_ports {evt_data*}]]
set control_below [concat [bus_ports rst_n] [bus_ports scan_en]]
set control_above [concat [bus_ports {scan_in*}] [bus_ports {scan_out*}]]
place_pin_row left [expr {$band_low - 30.0}] [expr {$clock_y - 8.0}] {M4 M6} $return_ports
place_pin_row left [expr {$clock_y - 7.0}] [expr {$clock_y - 0.5}] {M4 M6} $control_below
place_pin_row left [expr {$clock_y - 0.1}] [expr {$clock_y + 0.1}] {M4} [bus_ports clk]
place_pin_row left [expr {$clock_y + 0.5}] [expr {$clock_y + 7.0}] {M4 M6} $control_above
place_pin_row left [expr {$clock_y + 8.0}] [expr {$band_high + 10.0}] {M4 M6} $event_ports

# East edge: dispatch and rate output between the band's south side and
# the keep-out.
set east_ports [concat [bus_ports disp_valid] [bus_ports {disp_engine*}] [bus_ports {disp_data*}] \
  [bus_ports rate_valid] [bus_ports {rate_data*}]]
place_pin_row right [expr {$band_low + 1.0}] [expr {$die_height - $keep_out_size - 2.0}] {M4 M6} $east_ports

# South edge: the AXI4 port and its clock, below the AXI manager in the
# west region's south part.
set axi_ports [concat [bus_ports aclk] [bus_ports {m_axi_ar*}] [bus_ports {m_axi_r*}] \
  [bus_ports {m_axi_aw*}] [bus_ports {m_axi_w*}] [bus_ports {m_axi_b*}]]
place_pin_row bottom 2.0 [expr {$sw_x - 2.0}] {M3 M5} $axi_ports
