kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 11.36
uncertainty_ns = [0.05, 0.34]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.34]

[[timing.port]]
name = ["bf_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["fp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver = "sg13g2_buf_4"
load_ff = 40.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_zone_cycles"
max = 4096

[[goal]]
figure = "bench_zone_latency"
max = 53

# Outline at 50% utilization and 1.6 to 1, set at RTL freeze: the macros' 2,544,134 um2 plus twice the
# routed standard-cell area of 721,868 um2, with the 8.3 um core margin, gives a die of 2,547.6 by 1,592.2 um.
[[goal]]
figure = "die_area_um2"
max = 4060000
