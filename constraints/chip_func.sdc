# CORE CLOCK
create_clock -name clk_core -period 7.142857 [get_ports clk_core]
set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Scan mode and scan enable are low in functional operation, which selects
# the divided clock at u_clk_rst/u_ro_clk_mux and the lanes' own ADC clocks.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# READOUT CLOCK
# Defined on the buffer behind ro_div[1]: a generated clock on the
# divider's own output stops the clock tree builder.
create_generated_clock -name clk_ro -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clk_rst/u_ro_buf/u_buf/X]
set_clock_uncertainty -setup 0.8572 [get_clocks clk_ro]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ro]

# OpenSTA keeps the clock arc of a multiplexer input under a constant select,
# so clk_core would also clock the clk_ro registers through the test input.
# scan_mode is 0 here: cut that arc.
set_disable_timing -from A1 -to X [get_cells u_clk_rst/u_ro_clk_mux/u_mux]

# Forwarded copy at the pin, the reference of the readout and command ports
create_generated_clock -name clk_ro_fwd -source [get_pins u_clk_rst/u_ro_buf/u_buf/X] \
  -master_clock clk_ro -divide_by 1 [get_ports ro_clk]
set_clock_uncertainty -setup 0.8572 [get_clocks clk_ro_fwd]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ro_fwd]

# LANE CLOCKS
# The lane clocks meet clk_core only inside the hardened lanes, whose own
# constraints bound the elastic-buffer crossings, so no path here joins them.
create_clock -name clk_adc0 -period 20.0 [get_ports adc0_clk]
create_clock -name clk_adc1 -period 20.0 [get_ports adc1_clk]
create_clock -name clk_adc2 -period 20.0 [get_ports adc2_clk]
create_clock -name clk_adc3 -period 20.0 [get_ports adc3_clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk_adc*]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc*]

# PROPAGATED CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# ADC PORTS
# Data and frame are valid from 4.5 ns before to 2.5 ns after each edge
foreach lane {0 1 2 3} {
  set adc_inputs [get_ports "adc${lane}_d[*] adc${lane}_fr"]
  set_input_delay -clock clk_adc$lane -max 5.5 $adc_inputs
  set_input_delay -clock clk_adc$lane -min 2.5 $adc_inputs
  set_input_delay -clock clk_adc$lane -clock_fall -max 5.5 -add_delay $adc_inputs
  set_input_delay -clock clk_adc$lane -clock_fall -min 2.5 -add_delay $adc_inputs
}

# READOUT PORTS
set readout_outputs [get_ports "ro_d[*] ro_valid"]
set_output_delay -clock clk_ro_fwd -max 11.0 $readout_outputs
set_output_delay -clock clk_ro_fwd -min -3.0 $readout_outputs

# The readout registers run on clk_core and load only in the core cycle after
# clk_ro rises, so they launch on the second of the four core edges in a
# readout period and hold until the second edge of the next one. The
# testbench asserts that ro_d and ro_valid change only after that load.
set_multicycle_path -setup -start 3 -from [get_clocks clk_core] -to $readout_outputs
set_multicycle_path -hold -start 3 -from [get_clocks clk_core] -to $readout_outputs

# COMMAND PORTS
set command_inputs [get_ports "cmd_d[*] cmd_stb"]
set_input_delay -clock clk_ro_fwd -max 14.0 $command_inputs
set_input_delay -clock clk_ro_fwd -min 2.0 $command_inputs

# RESET
# rst_n is asynchronous: it keeps a bound of one core period to every
# reset synchronizer, in the top and in the lanes, and has no hold check.
set_max_delay 7.142857 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
# scan_en is low, so scan_in is static here: a bound of one core period to
# the first flop of each chain, and no hold check.
set_max_delay 7.142857 -ignore_clock_latency -from [get_ports "scan_in[*]"]
set_false_path -hold -from [get_ports "scan_in[*]"]

# The tester samples scan_out only in shift, at 25 MHz: its 4 mA pads take
# 8.6 ns into the board load. Setup is left to the shift constraints, and
# hold stays checked against the shift budget of 30% of the period.
set scan_outputs [get_ports "scan_out[*]"]
set_output_delay -clock clk_core -max 2.143 $scan_outputs
set_output_delay -clock clk_core -min 0.0 $scan_outputs
set_false_path -setup -to $scan_outputs
