kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.83167
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_cycles_per_region"
max = 30

[[goal]]
figure = "bench_passes_per_region"
min = 5
max = 5

# outline at RTL freeze: 87.48 x 87.48 um at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 7653

# release 1.3 area recovery: release 1.2 holds 5,190.7 um2 of cells, 317 um2
# of them hold cells, nearly all before scan inputs
[[goal]]
figure = "cell_area_um2"
max = 5000

# release 1.3: no more power on the workload than release 1.2 (9.34 mW)
[[goal]]
figure = "power_mw"
max = 9.34
