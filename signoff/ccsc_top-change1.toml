# ccsc_top-change1: the final top with change 1's banks, from the patched copy
# that make change1-src writes.
include = "signoff/ccsc_top.limits.toml"
name = "ccsc_top-change1"
design = "$build/change1/src/designs/ccsc_top-final.json"

[vars]
build = "build"                  # -D build=DIR for a layout built elsewhere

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

[files]                          # release 1.0's final top, written again and streamed with change 1's banks
synth = "$build/final/ccsc_top/1_synth.v"
def = "$build/change1/ccsc_top/8_change1.def"
gds = "$build/change1/ccsc_top/8_change1.gds"

[frozen]                         # release 1.0's final top netlist; see below
start = "$build/final/ccsc_top/7_eco.v"
keep = ["ports", "netlist", "clock_tree"]
# The top is not laid out again. Sign-off judges its ports, netlist and clock
# tree against release 1.0's routed netlist. It refuses release 1.0's DEF as
# a start ("frozen.start is the final layout itself": the DEF written for
# change 1 is that file byte for byte) and cannot open its database (schema
# 0.139 > 0.129), so placement, base_layers, pins, outline and the metal
# layers stand in signoff/pending under change1-top-frozen, and make signoff's
# change1-top-def (cmp of the two DEFs) stands in for them.

[[mode]]                         # functional: scan_en held at 0
name = "func"
sdc = ["constraints/ccsc_top.sdc"]

[[mode]]                         # scan shift: scan_en held at 1, both clocks at 10 ns
name = "shift"
sdc = ["constraints/ccsc_top.sdc"]

[[macro]]                        # hardened banks: change 1's layout, views and run
name = "ccsc_bank"
lef = "$build/change1/ccsc_bank/views/ccsc_bank.lef"
gds = "$build/change1/ccsc_bank/8_change1.gds"
lib = { slow = "$build/change1/ccsc_bank/views/ccsc_bank_slow.lib", typical = "$build/change1/ccsc_bank/views/ccsc_bank_typical.lib", fast = "$build/change1/ccsc_bank/views/ccsc_bank_fast.lib" }
report = "$build/signoff/ccsc_bank-change1/report.json"

[[macro]]                        # hardened scheduler; one layout for both revisions, views from its own run
name = "ccsc_sched"
lef = "$build/base/ccsc_sched/views/ccsc_sched.lef"
gds = "$build/base/ccsc_sched/7_eco.gds"
lib = { slow = "$build/base/ccsc_sched/views/ccsc_sched_slow.lib", typical = "$build/base/ccsc_sched/views/ccsc_sched_typical.lib", fast = "$build/base/ccsc_sched/views/ccsc_sched_fast.lib" }
report = "$build/signoff/ccsc_sched/report.json"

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

[[inserted]]                     # the top's own scan chains: three on clk, one on aclk
hold = { scan_en = 0 }
ports = ["scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched by location after global placement: its clk flops into three chains, no longer than a partition's chain, and its aclk flops into one"

[[crossing]]                     # Gray pointers and the reset handshake levels, each into a ccsc_sync2
scheme = "synchroniser"
from = ["u_axi.u_ar_fifo.rd_gray", "u_axi.u_ar_fifo.wr_gray", "u_axi.u_aw_fifo.rd_gray", "u_axi.u_aw_fifo.wr_gray", "u_axi.u_b_fifo.rd_gray", "u_axi.u_b_fifo.wr_gray", "u_axi.u_r_fifo.rd_gray", "u_axi.u_r_fifo.wr_gray", "u_axi.u_w_fifo.rd_gray", "u_axi.u_w_fifo.wr_gray", "u_reset.aclk_side_n", "u_reset.clk_side_n"]
reason = "Gray-coded read and write pointers of the AR, AW, W, R and B FIFOs, and the reset level of each side of the crossing handshake, each taken into the other clock by a two-stage synchroniser"

[[crossing]]                     # the reset input into each clock domain
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync_aclk.stage1", "u_reset.u_sync_clk.stage1"]
reason = "rst_n is asynchronous to both clocks and enters each through its own two-stage synchroniser"

[[crossing]]                     # the aclk copy of the reset into the clk side of the handshake
scheme = "reset"
from = ["u_reset.u_sync_aclk.stage2"]
reason = "the reset synchronised into aclk reaches the clk side of the crossing handshake only through a synchroniser chain"

[[crossing]]                     # FIFO words, read once the synchronised write pointer shows them
scheme = "qualified"
from = ["u_axi.b_mem", "u_axi.g_w[*].w_entry", "u_axi.g_aw[*].aw_entry", "u_axi.g_ar[*].entry", "u_axi.g_r[*].entry"]
reason = "words of the asynchronous FIFOs: written in one clock, held steady while the Gray write pointer crosses, and read in the other clock only where the synchronised pointer shows them"

[[allow]]                        # event bits that carry no field
what = "unread_input"
names = [
  "evt_data[32]", "evt_data[33]", "evt_data[34]", "evt_data[35]", "evt_data[36]", "evt_data[37]",
  "evt_data[38]", "evt_data[39]", "evt_data[40]", "evt_data[41]", "evt_data[42]", "evt_data[43]",
  "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]", "evt_data[48]", "evt_data[49]",
  "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]", "evt_data[55]",
  "evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]", "evt_data[61]",
  "evt_data[62]", "evt_data[63]", "evt_data[64]", "evt_data[65]", "evt_data[66]", "evt_data[67]",
  "evt_data[68]", "evt_data[69]", "evt_data[70]", "evt_data[71]", "evt_data[72]", "evt_data[73]",
  "evt_data[74]", "evt_data[75]",
]
reason = "bits 75:32 of an event carry no field of any event type: the ingress registers bits 127:76 and 31:0 only"

[[allow]]                        # AXI4 fields that the interface fixes
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awid[0]", "m_axi_awid[1]", "m_axi_wstrb"]
reason = "the interface fixes them: addresses are 32-byte aligned (base plus flow times 32), bursts are arlen = awlen = 1, arsize = awsize = 4, INCR, awid is {bank, 2'b00} and wstrb is all ones"

[[allow]]                        # write response ID bits that carry nothing
what = "unread_input"
names = ["m_axi_bid[0]", "m_axi_bid[1]"]
reason = "a write response goes to its bank by BID[3:2]; the block writes AWID[1:0] as 0, so BID[1:0] carry nothing"
