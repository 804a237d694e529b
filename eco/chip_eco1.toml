include = "signoff/chip.limits.toml"
name = "chip_eco1"
design = "eco/chip_eco1.json"
patience = 6

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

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
files = ["build/eco1/src/tests/directed/chip_directed_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reset", "+test=second_pass", "+test=reset_cut"]

[frozen]
start = "build/chip/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_19790_", "_19791_", "hold4025", "hold4026", "u_cmd_rx.pin_stb*", "u_cmd_rx.ro_started*", "eco1_clock_0",
  "u_clk_rst.u_rst_ro.held*", "u_clk_rst.u_rst_ro.meta*"]
reason = "release 1.2's signed-off chip as make rebuilds it. The patch removes the gates of u_cmd_rx.nibble_stb's old input (_19790_, _19791_) and the hold delay cells in it (hold4025, hold4026), renames the flop of u_cmd_rx.pin_stb after its new kind (a set register, kept inverted in the same cleared flop), which the check reads as one flop removed from the clk_ro tree and one added, and adds the flop u_cmd_rx.ro_started on clk_ro. With that flop the single buf_8 of clk_ro broke the fanout limit of 8, so the two flops of the readout reset synchronizer u_rst_ro, 660 um from it, move to a new buf_8, eco1_clock_0, at their centroid"

# ECO SIZE
# From the patch (specification, "ECO 1, release 1.3"): five new cells, the clock buffer and the renamed flop; four
# freed cells and the renamed flop; no start cell moved; at most four rerouted nets for each of the 19 nets whose pins
# the patch changes, since the detailed router also reroutes neighbours of a rerouted net.
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 76
