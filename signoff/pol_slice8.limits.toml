# pol_slice8: the slice partition of the eight-slice block, on the updated kit, placed at all eight slice positions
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

# the outline that 54% partition utilization gives with the updated kit's cells (2.8% more cell area than the
# installed kit's), about 130 x 116 um, so that two rows of four make a die about twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 15100
