kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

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
name = ["clk_ro", "clk_ro_fwd"]
modes = ["func"]
period_ns = 28.571428
uncertainty_ns = [0.05, 0.8572]

[[timing.clock]]
name = ["clk_adc0", "clk_adc1", "clk_adc2", "clk_adc3"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["adc*_d", "adc*_fr"]
modes = ["func"]
input_ns = [2.5, 5.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["ro_*"]
modes = ["func"]
output_ns = [-3.0, 11.0]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [2.0, 14.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_fit_cycles"
max = 560

[[goal]]
figure = "die_area_um2"
max = 10950000

[[goal]]
figure = "power_mw"
max = 175.0
