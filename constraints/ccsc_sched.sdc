# ============================================================================
# ccsc_sched.sdc
# Scheduler partition constraints by interface
# ============================================================================

set macros {fakeregfile_64x64}
source [file join [file dirname [info script]] partition.sdc]

# events from the ingress
input_budget  $core $outside [ports_in  ev_*]
output_budget $core $outside [ports_out ev_*]

# issue to the bank input queues, with queue and miss credits
output_budget $core $outside [ports_out iss_*]
input_budget  $core $outside [ports_in  {iss_credit miss_credit}]

# lock release from the return buffer, read by the issue decision in the
# cycle it arrives
if {$mode eq "shift"} {
  set release $outside
} else {
  set release 400
}
input_budget  $core $release [ports_in rel_*]

# status
output_budget $core $outside [ports_out {stat_merge idle}]
