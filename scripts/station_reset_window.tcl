# Core reset window at the ring stations

set limit_ns $::env(STATION_RESET_LIMIT_NS)
set report [open $::env(STATION_RESET_REPORT) w]
puts $report "station,endpoint,window_ns"
source [file join [file dirname [info script]] station_reset_timing.tcl]

# Take the functional mode's uncertainty and derates
set_clock_uncertainty -setup 0.4 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
