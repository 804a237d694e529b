source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift holds both scan controls high: the capture clock mux passes clk_core to the ADC-domain flops, the reset
# synchronizers hold their outputs inactive, and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set core_inputs [get_ports {rst_n dsk_rel dsk_resync evt_ready cfg_valid cfg_addr[*] cfg_data[*] scan_in adc_d[*] adc_fr}]
set core_outputs [get_ports {dsk_stb dsk_stb_fr dsk_pop_fr dsk_err dsk_ready evt_valid evt_data[*] scan_out}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CORE INTERFACE
# The shift budget is the chip's: 30% of the 40 ns period outside the lane on either side.
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 12.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 12.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
