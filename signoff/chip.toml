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
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
modes = ["func"]
reason = "inside each lane the pad reset reaches only the asynchronous clears of the reset synchronizers u_rst_core and u_rst_adc (the latter through the adc_reset mask). The lane's timing view hides them, so the reset entry of the lane's own crossings check judges these chains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw pad reset asserts every domain at once and releases each through its own reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in functional operation, so the first flop of each lane's chain selects its functional input and never samples scan_in. The pin matters only in shift, where it is timed against clk_core"

[[crossing]]
scheme = "static"
from = ["u_lane*.evt_data[63]"]
to = ["u_evt_merge.g_lane*.in_data"]
reason = "the top bit of the record type is 0 for both record types and is driven by a tie cell inside the lane, so the timing view gives it no clock. The other 63 bits leave lane output registers on clk_core and are timed as same-clock paths"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch of the top's scan chain where it changes clock edge"

[[extra_bench]]
top = "chip_quiet_tb"
files = ["tests/quiet/chip_quiet_tb.sv"]
inc = ["tb"]
plusargs = ["+test=quiet"]

[[extra_bench]]
top = "chip_directed_tb"
files = ["tests/directed/chip_directed_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reset", "+test=second_pass", "+test=reset_cut", "+test=t0_beam"]
