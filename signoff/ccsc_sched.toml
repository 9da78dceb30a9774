# ccsc_sched: the scheduler partition, tested where it stands in the top's bench.
include = "signoff/ccsc_sched.limits.toml"
design = "designs/ccsc_sched.json"

[[macro]]                        # pending payload halves
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
