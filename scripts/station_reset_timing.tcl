# Core reset timing at the ring stations

set corner $::env(STATION_RESET_CORNER)
set pvt $::env([string toupper $corner]_PVT)

# Read the corner's views, the layout and its parasitics
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STATION_RESET_DB)
if {![file exists $::env(STATION_RESET_SPEF)]} {
  error "station_reset: no parasitics $::env(STATION_RESET_SPEF)"
}
read_spef $::env(STATION_RESET_SPEF)
puts "station_reset: $::env(STATION_RESET_DB) at $pvt with $::env(STATION_RESET_SPEF)"

# Time the fall of rst_n as data launched at a ring_clk edge
# The functional SDC bounds rst_n as an asynchronous input and stops its paths
# at the clear pins, so the checks set their own clocks. With the clear arcs
# timed, a path runs from rst_n through both clears to the station's
# registers, and its slack gives the time by which rst_n must fall ahead of a
# ring_clk edge at the port for that edge to see the reset.
set ring_period 50.0
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports rst_n]
set sta_preset_clear_arcs_enabled 1
