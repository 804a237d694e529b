kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.142857
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_fit_cycles"
max = 560

[[goal]]
figure = "die_area_um2"
max = 1153152

[[goal]]
figure = "power_mw"
max = 35.0
