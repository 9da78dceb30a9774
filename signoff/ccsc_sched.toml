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
