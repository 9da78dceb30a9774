# ccsc_top: the block with ccsc_sched and four ccsc_bank inside.
# The revision is chosen with -D rev=final; only the bank's RTT unit differs.
include = "signoff/ccsc_top.limits.toml"
name = "ccsc_top-$rev"
design = "designs/ccsc_top-$rev.json"

[vars]
rev = "base"

[[macro]]                        # tag and state, four per bank
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]                        # record halves, two per bank
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]                        # pending payload halves in the scheduler
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[goal]]                         # per-bank input queues keep dispatch rate with engines returning after 1 cycle
figure = "bench_dispatches_per_kcycle_ret1"
min = 990

[files]
synth = "build/$rev/ccsc_top/1_synth.v"

[[mode]]                         # functional: scan_en held at 0
name = "func"
sdc = ["constraints/ccsc_top.sdc"]

[[mode]]                         # scan shift: scan_en held at 1, both clocks at 10 ns
name = "shift"
sdc = ["constraints/ccsc_top.sdc"]

[[macro]]                        # hardened banks; views from their own runs
name = "ccsc_bank"

[[macro]]                        # hardened scheduler; views from its own run
name = "ccsc_sched"

[[timing.port]]                  # scan ports outside shift: 30% of the clock, as in shift
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                  # clock and reset inputs: drivers only
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "aclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
