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

[[crossing]]
scheme = "synchroniser"
from = ["u_efifo.wr_gray", "u_efifo.rd_gray", "u_efifo.ovf_sticky"]
reason = "the elastic buffer's pointers are Gray-coded and change one bit a step, and the overflow flag is a sticky level; every bit crosses through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_efifo.mem"]
reason = "an elastic-buffer word is written in the ADC domain and read in the core domain only after the synchronized write pointer shows it, and it is held until the read pointer passes it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw pad reset asserts every domain at once and releases each through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.adc_reset"]
modes = ["func"]
reason = "the register bit that holds the lane's ADC domain in reset reaches that domain only through the ADC reset synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch of the scan chain where it passes from the falling-edge capture flops to the rising-edge flops"

[[allow]]
what = "constant_output"
names = ["evt_data[63]"]
reason = "the top bit of the record type field is 0 for both record types (pulse and status) and is kept for further record types"

[[extra_bench]]
top = "lane_quiet_tb"
files = ["tests/quiet/lane_quiet_tb.sv"]
inc = ["tb"]
plusargs = ["+test=quiet"]

[[extra_bench]]
top = "lane_directed_tb"
files = ["tests/directed/lane_directed_tb.sv"]
inc = ["tb"]
plusargs = ["+test=baseline_step", "+test=core_reset", "+test=adc_reset", "+test=queue_full", "+test=second_pass",
  "+test=level_step", "+test=level_step_large", "+test=level_step_lost", "+test=status_wait",
  "+test=status_meet"]
