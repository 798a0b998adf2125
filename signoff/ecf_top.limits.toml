kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.83167
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "xtal_*"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clu_*"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_region"
max = 30

[[goal]]
figure = "bench_passes_per_region"
min = 5
max = 5

[[goal]]
figure = "bench_latency_cycles"
max = 52

[[goal]]
figure = "bench_mismatches"
max = 0

# outline at RTL freeze: 371.520 x 399.600 um bounding box of the L
[[goal]]
figure = "die_area_um2"
max = 148460

# release 1.3 area recovery: release 1.2 holds 3,665.2 um2 of the top's own
# cells, 608 um2 of them hold cells
[[goal]]
figure = "cell_area_um2"
max = 3420

# release 1.3: no more power on the workload than release 1.2 (131.7 mW, tiles included)
[[goal]]
figure = "power_mw"
max = 131.7
