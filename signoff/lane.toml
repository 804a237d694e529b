include = "signoff/lane.limits.toml"
design = "designs/lane.json"
patience = 3

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after global placement, so the synthesized netlist has no chain"

[[timing.port]]
name = ["adc_d", "adc_fr"]
modes = ["func"]
input_ns = [2.5, 5.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0
