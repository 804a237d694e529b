source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 7.142857 [get_ports clk_core]
set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_adc -period 20.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional operation holds both scan controls low: the capture clock mux then passes adc_clk, the reset synchronizers
# drive their outputs, and every scan multiplexer selects functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The chain passes between the two clock domains at scan data pins, which only shift uses, and shift runs every
# flop on clk_core. The timer ignores the scan enable there, so these two hops get a bound instead of a clock
# relation.
set scan_data [get_pins */SCD]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_core] -through $scan_data -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -through $scan_data -to [get_clocks clk_adc]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_adc] -through $scan_data -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -through $scan_data -to [get_clocks clk_core]

# The chain enters the lane at an ADC-domain flop, which makes scan_in a third hop. Its input delay already spends
# 3.5 ns after the core clock's mean arrival, which the bound does not count as latency, so the hop from the port
# gets 5.0 ns beyond that budget and the core insertion.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_in] -through $scan_data -to [get_clocks clk_adc]

# The timer does not stop clk_core at the capture clock mux from its select alone, so the test input is cut there.
set_disable_timing -from A1 -to X [get_cells u_capture.u_adc_clk_mux.u_mux]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set core_inputs [get_ports {dsk_rel dsk_resync evt_ready cfg_valid cfg_addr[*] cfg_data[*] scan_in}]
set core_outputs [get_ports {dsk_stb dsk_stb_fr dsk_pop_fr dsk_err dsk_ready evt_valid evt_data[*] scan_out}]
set adc_inputs [get_ports {adc_d[*] adc_fr}]

# The lane's timing views leave the clock ports undriven, since the timing model would count the driver's delay
# into every arc.
if {[info exists ::lane_views] && $::lane_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# CORE INTERFACE
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 3.5 $core_inputs
set_input_delay {*}$core_clock -min 0.1 $core_inputs
set_output_delay {*}$core_clock -max 3.5 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# ADC INTERFACE
# Data and frame are valid from 4.5 ns before to 2.5 ns after each edge of adc_clk, so each half-period launch
# becomes valid at most 5.5 ns after its edge and changes at least 2.5 ns after it.
set_input_delay -clock clk_adc -max 5.5 $adc_inputs
set_input_delay -clock clk_adc -min 2.5 $adc_inputs
set_input_delay -clock clk_adc -clock_fall -max 5.5 -add_delay $adc_inputs

# At the slow corner the chip's input pads pass a falling adc_clk edge 0.84 ns after the pin and a rising data edge
# 0.10 ns after it (the kit's IOPadIn tables), and the falling edge reaches the port with 0.2 ns of slew, so the
# falling-edge capture sees its data about 0.83 ns earlier than at the pins. Its hold bound keeps 0.9 ns for that.
set_input_delay -clock clk_adc -clock_fall -min 1.6 -add_delay $adc_inputs

# RESET
# rst_n is asynchronous to both clocks and is released through u_rst_core and u_rst_adc, which also take the
# lane's own ADC reset, so their reset pins get a bound on delay and no clock relation.
set reset_pins [get_pins {u_rst_core.*/RESET_B u_rst_adc.*/RESET_B}]
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -to $reset_pins
set_false_path -hold -to $reset_pins

# ELASTIC BUFFER CROSSINGS
# Gray write pointer into the core domain: one bit changes per write, so the bus needs a bound on delay and on
# spread between bits to its first synchronizer stage, not a clock relation.
set wr_gray [get_cells u_efifo.wr_gray*]
set wr_meta [get_pins u_efifo.g_wr_sync*.u_sync.meta*/D]
set_max_delay 5.0 -ignore_clock_latency -from $wr_gray -to $wr_meta
set_false_path -hold -from $wr_gray -to $wr_meta

# Gray read pointer into the ADC domain, bounded for the same reason.
set rd_gray [get_cells u_efifo.rd_gray*]
set rd_meta [get_pins u_efifo.g_rd_sync*.u_sync.meta*/D]
set_max_delay 5.0 -ignore_clock_latency -from $rd_gray -to $rd_meta
set_false_path -hold -from $rd_gray -to $rd_meta

# The sticky overflow flag is a level that stays set until the ADC-domain reset, so one bound suffices.
set ovf_flag [get_cells u_efifo.ovf_sticky*]
set ovf_meta [get_pins u_efifo.u_ovf_sync.meta*/D]
set_max_delay 5.0 -ignore_clock_latency -from $ovf_flag -to $ovf_meta
set_false_path -hold -from $ovf_flag -to $ovf_meta

# FIFO words are read in the core domain only after their write pointer has passed both synchronizer stages.
# Bounding them like the pointer keeps every word settled before its pointer can arrive.
set fifo_words [get_cells u_efifo.mem*]
set_max_delay 5.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]
