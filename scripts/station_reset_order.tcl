# Order of the core reset at a station's answer and word registers

set derate $::env(STATION_RESET_DERATE)
source [file join [file dirname [info script]] station_reset_timing.tcl]

# Read one path's slack, end arrival and arrival at the synchronizer (ns)
proc path_figures {kind synchronizer endpoint} {
  set file [file join $::env(STATION_RESET_DIR) order_path.json]
  report_checks -from [get_ports rst_n] -through $synchronizer -to $endpoint -path_delay $kind -format json > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set figures {}
  foreach field {slack data_arrival_time} {
    if {![regexp "\"$field\": (\[-+.e0-9\]+)" $text -> value]} {
      error "station_reset_order: no $field in the path to [get_full_name $endpoint]"
    }
    lappend figures [expr {$value * 1e9}]
  }
  set at [string first "\"pin\": \"[get_full_name $synchronizer]\"" $text]
  if {$at < 0 || ![regexp -start $at {"arrival": ([-+.e0-9]+)} $text -> value]} {
    error "station_reset_order: the path to [get_full_name $endpoint] misses the synchronizer"
  }
  lappend figures [expr {$value * 1e9}]
  return $figures
}

# Compare each station's answer with its word registers
# The timing has no derates or uncertainty, because the paths to the answer
# and word registers share the clear's whole route up to the station, and one
# event has one delay there, so a derate on the shared part would only move
# the two figures apart.
# The answer surely takes the reset when rst_n falls at least its window ahead
# of the edge. A word register can take the reset when the fall leads by more
# than its hold slack at that edge. An OK answer without its word needs the
# second without the first, so the smallest hold slack must exceed the largest
# answer window. The margin must also cover the derate on both paths after the
# synchronizer's output, where they part.
set failures {}
foreach station {global lane0 lane1} {
  set synchronizer [get_pins "u_station_$station.u_crossing.u_running_sync.q*/Q"]
  set answers [get_pins "u_station_$station.answer*/D"]
  set words [concat [get_pins "u_station_$station.word_answer*/D"] [get_pins "u_station_$station.out_data*/D"]]
  if {[llength $synchronizer] != 1 || [llength $answers] != 2 || [llength $words] != 9} {
    puts "station_reset_order: station $station has [llength $synchronizer] synchronizer outputs, [llength $answers]\
      answer and [llength $words] word register inputs, not 1, 2 and 9"
    lappend failures $station
    continue
  }
  # Find the latest answer and the earliest word register
  set answer_window 0.0
  foreach endpoint $answers {
    lassign [path_figures max $synchronizer $endpoint] slack arrival at_synchronizer
    set window [expr {$ring_period - $slack}]
    if {$window > $answer_window} {
      set answer_window $window
      set answer_end [get_full_name $endpoint]
      set answer_after [expr {$arrival - $at_synchronizer}]
    }
  }
  set word_lead 1e9
  foreach endpoint $words {
    lassign [path_figures min $synchronizer $endpoint] slack arrival at_synchronizer
    if {$slack < $word_lead} {
      set word_lead $slack
      set word_end [get_full_name $endpoint]
      set word_after [expr {$arrival - $at_synchronizer}]
    }
  }
  set margin [expr {$word_lead - $answer_window}]
  set needed [expr {$derate * ($answer_after + $word_after)}]
  puts [format "station_reset_order: station %-6s answer window %.3f ns at %s, word registers from %.3f ns at %s" \
    $station $answer_window $answer_end $word_lead $word_end]
  puts [format "station_reset_order: station %-6s margin %.3f ns, %.3f ns needed for %.0f%% of %.3f and %.3f ns after\
    the synchronizer" $station $margin $needed [expr {$derate * 100}] $answer_after $word_after]
  if {$margin < $needed} {
    puts [format "station_reset_order: fail: station %s has %.3f ns between its answer and word registers, under %.3f ns" \
      $station $margin $needed]
    lappend failures $station
  }
}

# Judge the stations against the margin
if {[llength $failures] > 0} {
  puts "STATION RESET ORDER FAIL"
  exit 1
}
puts "STATION RESET ORDER PASS at $pvt"
