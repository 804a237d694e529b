include = "signoff/chip.limits.toml"
design = "designs/chip.json"
patience = 6

[files]
synth = "build/chip/synth.v"
odb = "build/chip/final.odb"
gds = "build/chip/final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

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

[[timing.macro_pin]]
name = ["u_pad_ro_clk/pad", "u_pad_ro_valid/pad", "u_pad_ro_d_*/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load lies above the output pads' Liberty capacitance limit (0.66 pF for the 4 mA pad, 2.1 pF for the 16 mA pad) and inside the range of their delay tables"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw pad reset asserts every domain at once and releases each through its own reset synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch of the top's scan chain where it changes clock edge"
