# Ouzel-CGS bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 72000                    # twice the bank's estimate of 36,000

[limits]
ir_drop_pct = 0.75               # the bank's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952                # fabric clock, 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                 # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 153.36 x 95.04 um core at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 14576
