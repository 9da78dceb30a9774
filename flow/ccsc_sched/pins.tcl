# ============================================================================
# pins.tcl
# Scheduler pin plan: events west, issues east
# ============================================================================

# West edge, toward the ingress and the return buffer south-west of it:
# releases and events from the south end, then reset, scan and status.
set west_order [concat [bus_ports stat_merge] [bus_ports idle] [bus_ports rst_n] \
  [bus_ports scan_en] [bus_ports {scan_in*}] [bus_ports {scan_out*}] \
  [bus_ports {ev_credit*}] [bus_ports ev_valid] [bus_ports {ev_head*}] [bus_ports {ev_rtt*}] \
  [bus_ports rel_valid] [bus_ports {rel_engine*}]]
place_pin_row left 2.0 [expr {$die_height - 2.0}] {M4 M6} [lreverse $west_order]

# East edge, along the channel to the band: credits and the issue fields
# at the south end, the payload halves beside their macros, and the clock
# between them.
set middle [expr {$die_height / 2.0}]
set south_order [concat [bus_ports {iss_credit*}] [bus_ports {miss_credit*}] \
  [bus_ports iss_valid] [bus_ports {iss_bank*}] [bus_ports {iss_engine*}] \
  [lrange [bus_ports {iss_payload*}] 0 63]]
set north_order [concat [lrange [bus_ports {iss_payload*}] 64 127] [bus_ports {iss_flow*}]]
place_pin_row right 2.0 [expr {$middle - 0.3}] {M4 M6} $south_order
place_pin_row right [expr {$middle - 0.1}] [expr {$middle + 0.1}] {M4} [bus_ports clk]
place_pin_row right [expr {$middle + 0.3}] [expr {$die_height - 2.0}] {M4 M6} $north_order
