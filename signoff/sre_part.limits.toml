kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# outline at 63% starting utilization: 104.328 x 167.13 um
[[goal]]
figure = "die_area_um2"
max = 17440
