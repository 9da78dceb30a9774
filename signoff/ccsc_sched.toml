# ccsc_sched: the scheduler partition, tested where it stands in the top's bench.
include = "signoff/ccsc_sched.limits.toml"
design = "designs/ccsc_sched.json"

[vars]
build = "build"                  # -D build=DIR for a layout built elsewhere
stage = "7_eco"                  # the hand-off; -D stage=6_final judges the layout before its ECO

[[macro]]                        # pending payload halves
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[files]                          # the layout flow's hand-off; one layout serves both revisions
synth = "$build/base/ccsc_sched/1_synth.v"
def = "$build/base/ccsc_sched/$stage.def"
gds = "$build/base/ccsc_sched/$stage.gds"

[[mode]]                         # functional: scan_en held at 0
name = "func"
sdc = ["constraints/ccsc_sched.sdc"]

[[mode]]                         # scan shift: scan_en held at 1, clk at 10 ns
name = "shift"
sdc = ["constraints/ccsc_sched.sdc"]

[[timing.port]]                  # lock release, read by the issue decision in the cycle it arrives
name = ["rel_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]                  # reset from the top's synchroniser, not registered at the pin
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]                  # every other port: 0.8 of the period outside the partition
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                  # scan shift: 8 ns outside at the 10 ns shift clock
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]                     # scan chains
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement, and again by clock leaf after the tree"

[[allow]]                        # event bits between the RTT sample and the PSN
what = "unread_input"
names = [
  "ev_data[16]", "ev_data[17]", "ev_data[18]", "ev_data[19]", "ev_data[20]", "ev_data[21]",
  "ev_data[22]", "ev_data[23]", "ev_data[24]", "ev_data[25]", "ev_data[26]", "ev_data[27]",
  "ev_data[28]", "ev_data[29]", "ev_data[30]", "ev_data[31]", "ev_data[32]", "ev_data[33]",
  "ev_data[34]", "ev_data[35]", "ev_data[36]", "ev_data[37]", "ev_data[38]", "ev_data[39]",
  "ev_data[40]", "ev_data[41]", "ev_data[42]", "ev_data[43]", "ev_data[44]", "ev_data[45]",
  "ev_data[46]", "ev_data[47]", "ev_data[48]", "ev_data[49]", "ev_data[50]", "ev_data[51]",
  "ev_data[52]", "ev_data[53]", "ev_data[54]", "ev_data[55]", "ev_data[56]", "ev_data[57]",
  "ev_data[58]", "ev_data[59]", "ev_data[60]", "ev_data[61]", "ev_data[62]", "ev_data[63]",
  "ev_data[64]", "ev_data[65]", "ev_data[66]", "ev_data[67]", "ev_data[68]", "ev_data[69]",
  "ev_data[70]", "ev_data[71]", "ev_data[72]", "ev_data[73]", "ev_data[74]", "ev_data[75]",
]
reason = "bits 75:16 of an event carry no field of a congestion event, and the interface ignores them"
