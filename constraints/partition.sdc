# ============================================================================
# partition.sdc
# Clock, derates and port budgets common to both partitions
# ============================================================================
# Sourced by ccsc_sched.sdc and ccsc_bank.sdc after they set macros. Times
# in ps, capacitance in fF.

set here [file dirname [info script]]
source [file join $here mode.sdc]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}

# core clock, from the top's trunk
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# Each partition pin faces a buffer of the top at the same edge.
if {!$without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top owns 0.6 of the period for its wires and logic between partition
# pins, and each end keeps 0.2 inside its partition. The outside thus takes
# 0.8 of the period each way, also in shift. Inputs that feed logic before
# their first register get more time inside; their budgets are set below and
# in the level's file.
source [file join $here budget.sdc]
set core [at_mean_arrival clk]

set outside [expr {round(0.8 * $clk_period)}]

# synchronous reset from the top's clk domain, not registered at the pin
if {$mode eq "shift"} {
  set reset $outside
} else {
  set reset 450
}
input_budget $core $reset [get_ports rst_n]

# scan chains
input_budget  $core $outside [get_ports scan_in*]
output_budget $core $outside [get_ports scan_out*]

# scan_en is held in both sign-off modes. In the layout flow it only has to
# settle within a cycle.
if {$mode eq "flow"} {
  input_budget $core 0 [get_ports scan_en]
}
