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
