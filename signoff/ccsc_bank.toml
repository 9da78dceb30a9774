# ccsc_bank: the bank partition, tested where it stands in the top's bench (u_bank0).
# The revision is chosen with -D rev=final; only the RTT unit differs.
include = "signoff/ccsc_bank.limits.toml"
name = "ccsc_bank-$rev"
design = "designs/ccsc_bank-$rev.json"

[vars]
rev = "base"

[[macro]]                        # tag and state, one per way
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]                        # record halves
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
