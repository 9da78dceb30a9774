# ccsc_bank-change1: the final bank with change 1 (empty RTT history slots),
# from the patched copy that make change1-src writes; tested where it stands
# in the top's bench (u_bank0).
include = ["signoff/ccsc_bank.limits.toml", "signoff/ccsc_bank-change1.frozen.toml"]
name = "ccsc_bank-change1"
design = "$build/change1/src/designs/ccsc_bank-final.json"

[vars]
build = "build"                  # -D build=DIR for a layout built elsewhere

[[macro]]                        # tag and state, one per way
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]                        # record halves
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[files]                          # the change's own stage; synthesis of the patched RTL
synth = "$build/change1/ccsc_bank/1_synth.v"
def = "$build/change1/ccsc_bank/8_change1.def"
gds = "$build/change1/ccsc_bank/8_change1.gds"

[frozen]                         # against release 1.0's final bank
start = "$build/final/ccsc_bank/7_eco.def"
keep = ["pins", "pin_order", "outline", "ports", "clock_tree", "placement"]
reason = "change 1 is laid into release 1.0's routed final bank: the abstract, the clock tree and every start cell stay; the start cells that it removes are the gates of the replaced cones, which nothing loads once the changed registers take their new cones (signoff/ccsc_bank-change1.frozen.toml)"

[[mode]]                         # functional: scan_en held at 0
name = "func"
sdc = ["constraints/ccsc_bank.sdc"]

[[mode]]                         # scan shift: scan_en held at 1, clk at 10 ns
name = "shift"
sdc = ["constraints/ccsc_bank.sdc"]

[[timing.port]]                  # read ahead of a register in the cycle they arrive
name = ["mr_ready", "wb_ready", "disp_pop"]
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]                  # reset from the top's synchroniser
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

[[crossing]]                     # bank number, tied to a constant at each instance in the top
scheme = "static"
from = ["bank_id"]
reason = "bank_id is tied to the bank's number at each of the four instances in the top"

[[inserted]]                     # scan chains
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement, and again by clock leaf after the tree"
