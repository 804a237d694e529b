include = "signoff/chip.limits.toml"
design = "designs/chip.json"
patience = 6

[files]
synth = "build/chip/synth.v"
odb = "build/chip/final.odb"
gds = "build/chip/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chip_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dpp_lane"
lef = "build/lane/views/dpp_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/dpp_lane_slow.lib", typical = "build/lane/views/dpp_lane_typ.lib", fast = "build/lane/views/dpp_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chain is stitched after global placement, so the synthesized netlist has no chain"
