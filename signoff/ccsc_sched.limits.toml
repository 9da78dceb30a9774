# ccsc_sched: the scheduler partition (one copy in ccsc_top).
# Limits from the requirements; port budgets of the partition are the project's own.
kind = "block"
kit = "asap7"
cells = 40000                    # ceiling: twice the estimate of 20,000 cells at 64 pending entries

[timing]

[[timing.clock]]                 # core clock, 900 MHz at SS 0.63 V 100 C
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]                 # scan shift at 100 MHz
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 2.0

[[goal]]                         # outline at RTL freeze: 46% utilisation, wire-bound
figure = "die_area_um2"
max = 5950
