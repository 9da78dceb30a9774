# ============================================================================
# ccsc_bank.sdc
# Bank partition constraints by interface
# ============================================================================

set macros {fakeram7_64x28 fakeram_256x128}
source [file join [file dirname [info script]] partition.sdc]

# The bank number is tied to a constant at each of the four instances in the
# top, so it only needs to settle once after power-up. Its paths keep a bound
# of one core period and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports bank_id*]
# static input tied at the top: no hold check
set_false_path -hold -from [get_ports bank_id*]

# The ready inputs of the miss and write-back handshakes and the dispatch
# pop are read in the cycle they arrive, ahead of a register: the pop drives
# the head register's clock gate and the FIFO pointers.
if {$mode eq "shift"} {
  set handshake $outside
} else {
  set handshake 550
}

# input queue: issues and record updates
input_budget  $core $outside [ports_in  in_*]
output_budget $core $outside [ports_out in_*]

# dispatch head, its pop from the top, and miss credits
output_budget $core $outside   [ports_out {out_* miss_credit}]
input_budget  $core $handshake [ports_in  disp_pop]

# miss read requests
output_budget $core $outside   [ports_out mr_*]
input_budget  $core $handshake [ports_in  mr_*]

# fill beats
input_budget  $core $outside [ports_in  fill_*]
output_budget $core $outside [ports_out fill_*]

# write-back beats
output_budget $core $outside   [ports_out wb_*]
input_budget  $core $handshake [get_ports wb_ready]
input_budget  $core $outside   [get_ports wb_done]

# flush and status
input_budget  $core $outside [ports_in  flush_req]
output_budget $core $outside [ports_out {flush_busy idle}]
