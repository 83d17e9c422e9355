# Doppler tracker, core reset at the ring stations

# Core reset into the stations' running synchronizers
# The core reset clears each station's core_running synchronizer at once, so
# that the station answers ERROR from the first ring_clk edge that the clear
# reaches in time. The clear is
# released while core_running and the synchronizer's first flop are 0, and
# core_running's rise then passes both flops. One core period bounds the wire,
# as for the other crossings between the clocks. test_mode holds the core
# reset off the stations in shift, so the file serves func alone.
set station_reset_period [get_property [get_clocks clk] period]
set station_reset_pins [get_pins {u_station_*.u_crossing.u_running_sync.*/RESET_B}]
set_max_delay $station_reset_period -ignore_clock_latency -from [get_clocks clk] -to $station_reset_pins
# Release with the flops' inputs at 0 needs no removal check
set_false_path -hold -from [get_clocks clk] -to $station_reset_pins
