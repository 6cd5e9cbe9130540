# pol_slice: the slice partition, hardened once and placed at every slice position of the top
kind = "block"
kit = "asap7"
cells = 44000                    # twice the specification's estimate of 22,000

[limits]
ir_drop_pct = 1.0                # the slice's share of 3% per rail; the top holds 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 4.0, fakeram_256x64 = 3.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "bench_desc_rate_mps"
min = 450

[[goal]]
figure = "bench_grant_gbps"
min = 200

# the outline that 54% partition utilization gives at RTL freeze: 147.6 x 98.3 um (14,658 um2)
[[goal]]
figure = "die_area_um2"
max = 14700
