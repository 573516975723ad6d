# Gafftopsail-TF fitting partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# Planned size from the synthesis at RTL freeze (four lanes)
cells = 50300

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.3166
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_latency_cycles"
max = 90

# Outline at RTL freeze: 1.3:1 at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 3030300
