# ============================================================================
# ccsc_top.sdc
# Block constraints by clock and interface
# ============================================================================
# Times in ps, capacitance in fF.

set here [file dirname [info script]]
source [file join $here mode.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set clk_period  10000
  set aclk_period 10000
} else {
  set clk_period  1111
  set aclk_period 1666
}

# core clock, west edge
create_clock -name clk  -period $clk_period  [get_ports clk]

# AXI4 fabric clock, south edge
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set macros {}
source [file join $here derate.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The layout flow leaves scan_en free, so that it repairs shift paths too.
if {$mode eq "func"} {
  # functional mode: the scan muxes pass functional data
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # shift mode: the scan muxes pass the chains
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {!$without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source [file join $here budget.sdc]
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival aclk]

if {$mode eq "shift"} {
  # every port, 30% of the shift period each way
  input_budget  $core   3000 [ports_in  {evt_* ret_*}]
  output_budget $core   3000 [ports_out {evt_* ret_* disp_* rate_*}]
  input_budget  $fabric 3000 [ports_in  m_axi_*]
  output_budget $fabric 3000 [ports_out m_axi_*]
} else {
  # event stream, west
  input_budget  $core   400 [ports_in  evt_*]
  output_budget $core   400 [ports_out evt_*]

  # record return, west
  input_budget  $core   500 [ports_in  ret_*]
  output_budget $core   500 [ports_out ret_*]

  # dispatch, east
  output_budget $core   500 [ports_out disp_*]

  # rate output and configuration responses, east
  output_budget $core   600 [ports_out rate_*]

  # AXI4 manager, south
  input_budget  $fabric 750 [ports_in  m_axi_*]
  output_budget $fabric 750 [ports_out m_axi_*]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 13 is the aclk chain, chains 0 to 12 run on clk. Outside shift the
# chains keep the shift mode's share of 30% of their clock.
if {$mode eq "shift"} {
  set core_scan   3000
  set fabric_scan 3000
} else {
  set core_scan   [expr {round(0.3 * $clk_period)}]
  set fabric_scan [expr {round(0.3 * $aclk_period)}]
}

set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12}
input_budget  $core   $core_scan   [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
output_budget $core   $core_scan   [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
input_budget  $fabric $fabric_scan [get_ports {scan_in[13]}]
output_budget $fabric $fabric_scan [get_ports {scan_out[13]}]

# scan_en is held in both sign-off modes. In the layout flow it reaches the
# flops of both clocks and only has to settle within a cycle.
if {$mode eq "flow"} {
  input_budget $core 0 [get_ports scan_en]
  set_input_delay {*}$fabric -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
}

# Hold at the clk inputs: the layout flow sees the partitions through their
# timing views, so its mean clock arrival counts the top's own registers
# alone; the whole block's mean, which counts the partitions' registers as
# well, lies earlier, and the input ports' data with it (8.9 ps at the fast
# corner in the flat timing of the base revision at commit 67a01f9, where
# ret_data[159] then missed hold by 0.3 ps). The flow repairs hold at these
# inputs against a minimum delay 15 ps below the budget's.
if {$mode eq "flow"} {
  set_input_delay {*}$core -min -15 [ports_in {evt_* ret_*}]
  set_input_delay {*}$core -min -15 [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to both clocks and enters each domain through a
# two-flop synchroniser. Its wire is bounded to one core period, and its hold
# is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# asynchronous reset input: no hold check
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and aclk
# ----------------------------------------------------------------------------

# Every crossing is a Gray-coded FIFO pointer, a FIFO word that stays steady
# while its pointer is synchronised, or a reset into a synchroniser. Only the
# skew between the bits of a pointer matters, so each direction is bounded to
# the core period, the shorter of the two, and hold is not checked across.

# clk to aclk bound
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks aclk]

# aclk to clk bound
set_max_delay 1111 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]

# no hold check from clk to aclk
set_false_path -hold -from [get_clocks clk]  -to [get_clocks aclk]

# no hold check from aclk to clk
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
