# Core reset window at the ring stations

set corner $::env(STATION_RESET_CORNER)
set pvt $::env([string toupper $corner]_PVT)
set limit_ns $::env(STATION_RESET_LIMIT_NS)
set report [open $::env(STATION_RESET_REPORT) w]
puts $report "station,endpoint,window_ns"

# Read the corner's views, the layout and its parasitics
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STATION_RESET_DB)
if {![file exists $::env(STATION_RESET_SPEF)]} {
  puts "station_reset_window: no parasitics $::env(STATION_RESET_SPEF)"
  puts "STATION RESET WINDOW FAIL"
  error "station_reset_window: no parasitics"
}
read_spef $::env(STATION_RESET_SPEF)
puts "station_reset_window: $::env(STATION_RESET_DB) at $pvt with $::env(STATION_RESET_SPEF)"

# Time the fall of rst_n as data launched at a ring_clk edge
# The functional SDC bounds rst_n as an asynchronous input and stops its paths
# at the clear pins, so the check sets its own clocks. With the clear arcs
# timed, a path runs from rst_n through both clears to the station's
# registers, and the window is the time by which rst_n must fall ahead of a
# ring_clk edge at the port for that edge to see the reset. The driver,
# uncertainty and derates are the functional mode's.
set ring_period 50.0
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports rst_n]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sta_preset_clear_arcs_enabled 1

# Measure each station's registers behind its running synchronizer
set worst 0.0
set failures {}
foreach station {global lane0 lane1} {
  set synchronizer [get_pins "u_station_$station.u_crossing.u_running_sync.q*/Q"]
  if {[llength $synchronizer] != 1} {
    puts "station_reset_window: station $station has [llength $synchronizer] synchronizer outputs, not 1"
    lappend failures $station
    continue
  }
  set paths [find_timing_paths -from [get_ports rst_n] -through $synchronizer -to [all_registers -data_pins] \
    -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "station_reset_window: no path from rst_n through station $station's synchronizer"
    lappend failures $station
    continue
  }
  set station_worst 0.0
  set station_end ""
  foreach path $paths {
    set window [expr {$ring_period - [$path slack] * 1e9}]
    set endpoint [get_full_name [$path pin]]
    puts $report [format "%s,%s,%.3f" $station $endpoint $window]
    if {$window > $station_worst} {
      set station_worst $window
      set station_end $endpoint
    }
  }
  puts [format "station_reset_window: station %-6s %3d registers, window %.3f ns at %s" $station [llength $paths] \
    $station_worst $station_end]
  if {$station_worst > $worst} {
    set worst $station_worst
  }
  if {$station_worst > $limit_ns} {
    puts [format "station_reset_window: fail: station %s needs rst_n %.3f ns ahead of the edge, over %.1f ns" \
      $station $station_worst $limit_ns]
    lappend failures $station
  }
}
close $report

# Judge the worst station against the limit
puts [format "station_reset_window: worst %.3f ns at %s, limit %.1f ns" $worst $pvt $limit_ns]
if {[llength $failures] > 0} {
  puts "STATION RESET WINDOW FAIL"
  exit 1
}
puts "STATION RESET WINDOW PASS"
