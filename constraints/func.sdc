# Doppler tracker, functional mode

# Clocks
# A speed grade gives its core period in CORE_PERIOD; without it the core
# clock is the 80 MHz grade's.
set core_period 12.5
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers and clock gates work normally, without the test bypass
set_case_analysis 0 [get_ports test_mode]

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
# OpenSTA takes no limit on single pins, so this design limit is also the one
# that an SRAM address or mask pin listed as a macro pin exception is held to.
set_max_transition 0.75 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# clk: channelizer lanes
set channel_inputs [get_ports {ch0_* ch1_*}]
set_input_delay {*}$core_clock -max 5.6 $channel_inputs
set_input_delay {*}$core_clock -min 0.0 $channel_inputs

# clk: demodulator outputs
set demodulator_outputs [get_ports {dm0_* dm1_*}]
set_output_delay {*}$core_clock -max 6.25 $demodulator_outputs
set_output_delay {*}$core_clock -min 0.0 $demodulator_outputs

# clk: scan chains 0 to 6
# The chains carry no data in this mode, but the ports keep the channelizer and
# demodulator budgets so that every path stays bounded. The 20 ns shift budget
# is longer than the core period and belongs to the shift mode alone.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 5.6 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 6.25 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# ring_clk: register ring
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# ring_clk: scan chain 7
set_input_delay {*}$ring_clock -max 5.6 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 6.25 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
set reset_inputs [get_ports {rst_n ring_rst_n}]
# Both resets assert asynchronously and reach only the reset_sync flops of
# their own domain, so one core period bounds the wire instead of a budget.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# The release is retimed by reset_sync, so the port has no hold relation.
set_false_path -hold -from $reset_inputs

# Crossing between ring_clk and clk
# The clocks are asynchronous. Every path between them is a handshake bit into
# a sync_2ff or held address, data or read data that stays stable while the
# request or acknowledge is high, so one core period bounds the bits' skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound for the acknowledge, core state and read data towards the ring
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous capture has no hold relation to the launching clock
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous capture has no hold relation to the launching clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
