# Hold paths by class

set corner $::env(ANALYSIS_CORNER)
set mode [file rootname [file tail $::env(MODE_SDC)]]
set out_dir $::env(ANALYSIS_DIR)
set name hold_classes
set out $out_dir/${name}_$mode
file mkdir $out_dir
puts "hold_classes: $mode mode at the $corner corner on $::env(ANALYSIS_DB)"

source flow/analysis_setup.tcl

# Sort a hold path into its class
# The SRAM classes come first, then scan shift into SCD, ports, paths between
# the clocks or into a synchronizer, and flop to flop last.
proc is_sram {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]
}
proc hold_class {end} {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  if {[is_sram $start]} {
    return sram_out
  }
  if {[is_sram $stop]} {
    return sram_in
  }
  if {![get_property $stop is_port] && [get_property $stop name] eq "SCD"} {
    return scan
  }
  if {[get_property $start is_port] || [get_property $stop is_port]} {
    return port
  }
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
    return crossing
  }
  if {[regexp {_sync\.[^.]+$} [get_full_name [get_cells -of_objects $stop]]]} {
    return crossing
  }
  return flop
}
set class_names {
  sram_out "SRAM output to flop" sram_in "flop to SRAM input" flop "flop to flop"
  port "port" scan "scan shift" crossing "crossing"
}

# Classify the worst path of every hold endpoint
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  error "hold_classes: no hold path in $mode mode"
}
set rows {}
foreach end $ends {
  lappend rows [list [get_property $end slack] [hold_class $end] [$end check_role] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $end]
}
set rows [lsort -real -index 0 $rows]
puts "hold_classes: [llength $rows] hold endpoints classified"

# List the worst paths
set path_count 20
set lines {}
lappend lines "Worst hold paths, $mode mode at the $corner corner, on $::env(ANALYSIS_DB)"
lappend lines ""
lappend lines [format "%4s %8s  %-19s %-8s %s" rank slack_ns class check path]
set rank 0
foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
  lassign $row slack class check start stop
  lappend lines [format "%4d %8.3f  %-19s %-8s %s -> %s" [incr rank] $slack [dict get $class_names $class] $check $start $stop]
}

# Summarize each class
set tight_slack 0.1
set summary {}
foreach row $rows {
  lassign $row slack class
  if {![dict exists $summary $class]} {
    dict set summary $class [list $slack 0 0 [lindex $row 3] [lindex $row 4]]
  }
  set counts [dict get $summary $class]
  lset counts 1 [expr {[lindex $counts 1] + 1}]
  if {$slack < $tight_slack} {
    lset counts 2 [expr {[lindex $counts 2] + 1}]
  }
  dict set summary $class $counts
}
lappend lines ""
lappend lines [format "%-19s %9s %9s %9s  %s" class worst_ns endpoints "under $tight_slack" "worst path"]
dict for {class counts} $summary {
  lassign $counts worst count tight start stop
  lappend lines [format "%-19s %9.3f %9d %9d  %s -> %s" [dict get $class_names $class] $worst $count $tight $start $stop]
}

# Add the SRAM outputs, whose capturing flops may have a worse path elsewhere
if {![dict exists $summary sram_out]} {
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "direction == output"] {
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0} {
      lappend outputs $pin
    }
  }
  set sram_ends [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1]
  if {[llength $sram_ends] == 0} {
    error "hold_classes: no hold path from an SRAM output in $mode mode"
  }
  set end [lindex $sram_ends 0]
  lappend lines [format "%-19s %9.3f %9s %9s  %s -> %s (never the worst path at its endpoint)" [dict get $class_names sram_out] \
    [get_property $end slack] - - [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Name the class of the worst path
set worst_row [lindex $rows 0]
lappend lines ""
lappend lines [format "The %s class sets the worst hold slack, %.3f ns." [dict get $class_names [lindex $worst_row 1]] [lindex $worst_row 0]]

# Write the summary
set report [open $out.rpt w]
puts $report [join $lines \n]
close $report
puts ""
puts [join $lines \n]

# Keep the worst paths in full
file delete $out.paths.rpt
foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
  lassign $row slack class check start stop
  report_checks -path_delay min -from [get_property [lindex $row 5] startpoint] -to [get_property [lindex $row 5] endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $out.paths.rpt
}
puts ""
puts "hold_classes: summary in $out.rpt, paths in $out.paths.rpt"
