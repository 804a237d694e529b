# SHIFT CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan mode switches every clock multiplexer to clk_core and holds the reset
# synchronizers inactive, and scan enable holds the flops in shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n released while it shifts, since a reset pulse would
# clear the chains.
set_case_analysis 1 [get_ports rst_n]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# PORTS
# Every other port is driven and sampled by the tester within 30% of the
# shift period around the clk_core edge at the pins.
set shift_inputs [get_ports "scan_in[*] adc*_clk adc*_d[*] adc*_fr cmd_d[*] cmd_stb"]
set_input_delay -clock clk_core -max 12.0 $shift_inputs
set_input_delay -clock clk_core -min 0.0 $shift_inputs
set_output_delay -clock clk_core -max 12.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]

# In this mode ro_clk carries clk_core itself through the 16 mA pad, and the
# tester does not sample it: setup is not checked there, hold stays.
set_false_path -setup -to [get_ports ro_clk]
