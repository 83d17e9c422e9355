# Doppler tracker, scan shift

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Every scan flop loads its scan input while the tester shifts
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers are bypassed and clock gates held open for the tester
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it takes twice the cell derate
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# Transition limit
set_max_transition 0.75 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# clk: channelizer, demodulator and scan chains 0 to 6
# The tester drives rst_n like data while test_mode bypasses the synchronizer.
set core_inputs [get_ports {ch0_* ch1_* rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {dm0_* dm1_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# ring_clk: register ring and scan chain 7
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Crossing between ring_clk and clk
# The clocks stay asynchronous and no chain crosses between them. The
# functional handshake paths keep the 80 MHz grade's one-period bound in every
# grade, because both clocks run at 50 ns here and the functional mode times
# each grade against its own period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound for the acknowledge, core state and read data towards the ring
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous capture has no hold relation to the launching clock
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous capture has no hold relation to the launching clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
