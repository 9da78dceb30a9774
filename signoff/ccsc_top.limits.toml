# ccsc_top: the block as delivered (hardened ccsc_sched and four ccsc_bank inside).
# Limits from the requirements.
kind = "block"
kit = "asap7"
cells = 24000                    # ceiling: twice the top's own estimate of 12,000 cells

[timing]

[[timing.clock]]                 # core clock, 900 MHz at SS 0.63 V 100 C
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]                 # fabric clock of the AXI4 port, 600 MHz, asynchronous to clk
name = "aclk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]                 # scan shift at 100 MHz, both clocks
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]                  # event stream, west edge
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]           # evt_ready: the event stream's budget both ways
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                  # record return credit link, west edge
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]           # ret_credit: the record return's budget both ways
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                  # dispatch to the engines, east edge
name = "disp_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                  # rate output and configuration responses, east edge
name = "rate_*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                  # AXI4 manager on aclk, south edge
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                  # scan shift: every port, 30% of the 10 ns period each way
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]                         # one event in per cycle, hits spread over the banks
figure = "bench_events_per_kcycle"
min = 990

[[goal]]                         # one dispatch out per cycle, hits spread over the banks
figure = "bench_dispatches_per_kcycle"
min = 990

[[goal]]                         # hit latency from event acceptance to dispatch, without contention
figure = "bench_hit_latency_cycles"
max = 11

[[goal]]                         # outline at RTL freeze: about 1.4:1, channels of at most 12 um
figure = "die_area_um2"
max = 84500
