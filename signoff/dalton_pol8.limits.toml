# dalton_pol8: the top level of the eight-slice block, on the updated kit, with eight placements of pol_slice8
kind = "block"
kit = "asap7"
cells = 32000                    # twice the specification's estimate of 16,000 for the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of 3% per rail; the slice holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[timing]
max_delay_ns = 1.111             # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["grant_*", "slot_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["desc_*", "color_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_desc_rate_mps"
min = 450

[[goal]]
figure = "bench_grant_gbps"
min = 200

[[goal]]
figure = "bench_color_latency_cycles"
max = 11

# eight slices of about 130 x 116 um in two rows of four around the 36 um spine, about 562 x 281 um (158,000 um2
# die); the margin admits the channels widening to their 12 um limit
[[goal]]
figure = "die_area_um2"
max = 160000
