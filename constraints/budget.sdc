# ============================================================================
# budget.sdc
# Port selection and budget commands shared by every level
# ============================================================================
# Sourced after clocks, case analysis and loads, so that the budgets count
# from the mean clock arrival at the registers once the tree is built.

source /opt/signoff/sdc.tcl

proc ports_in {pattern} {
  get_ports -filter "direction == input" $pattern
}

proc ports_out {pattern} {
  get_ports -filter "direction == output" $pattern
}

proc input_budget {clock max ports} {
  set_input_delay {*}$clock -max $max $ports
  set_input_delay {*}$clock -min 0    $ports
}

proc output_budget {clock max ports} {
  set_output_delay {*}$clock -max $max $ports
  set_output_delay {*}$clock -min 0    $ports
}
