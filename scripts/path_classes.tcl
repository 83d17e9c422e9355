# Setup paths by class

# Load the slow corner
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PATH_CLASSES_DB)
set_thread_count $::env(THREADS)
set stage [file rootname [file tail $::env(PATH_CLASSES_DB)]]
set built [expr {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage] || [string match 7_* $stage]}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(PATH_CLASSES_SPEF)] && $::env(PATH_CLASSES_SPEF) ne ""} {
  read_spef $::env(PATH_CLASSES_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
set threshold $::env(PATH_CLASSES_SLACK)
puts "path_classes: $stage at [get_property [get_clocks clk] period] ns, $wires, ends below $threshold ns"

# Class of a path from its ends
# The first pattern that matches wins, so the port, macro and gate classes
# come before the units.
set classes {
  "SRAM read data to registers"      {start_macro}
  "registers to SRAM pins"           {end_macro}
  "clock gate enables"               {end_gate}
  "port registers"                   {port}
  "crossings, core side"             {u_crossing_* u_station_*}
  "NCO phase update"                 {u_lane*.oscillator.*}
  "derotating CORDIC"                {u_lane*.derotator.*}
  "vectoring CORDIC"                 {u_lane*.vector.*}
  "discriminator products"           {u_lane*.discriminator.*}
  "loop filter and beacon aiding"    {u_lane*.filter.*}
  "lock detector"                    {u_lane*.lock_check.*}
  "beacon estimator"                 {u_beacon_estimator.*}
  "lane control and monitor"         {u_lane*}
  "other"                            {*}
}
proc class_of {start end start_macro end_macro end_gate port} {
  foreach {name patterns} $::classes {
    foreach pattern $patterns {
      switch -- $pattern {
        start_macro { if {$start_macro} { return $name } }
        end_macro { if {$end_macro} { return $name } }
        end_gate { if {$end_gate} { return $name } }
        port { if {$port} { return $name } }
        default { if {[string match $pattern $end]} { return $name } }
      }
    }
  }
}

# Walk every late end once
set block [ord::get_db_block]
proc is_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  set inst [$::block findInst [get_full_name [$pin instance]]]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold]
set out [open $::env(PATH_CLASSES_OUT).tsv w]
puts $out "class\tslack_ns\tdepth\tstart\tend"
foreach path $paths {
  set slack [get_property $path slack]
  set points [get_property $path points]
  set start_pin [[lindex $points 0] pin]
  set end_pin [[lindex $points end] pin]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set depth 0
  foreach point $points {
    set pin [$point pin]
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      incr depth
    }
  }
  set end_gate [string match *GATE [get_full_name $end_pin]]
  set port [expr {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]}]
  set class [class_of $start $end [is_macro $start_pin] [is_macro $end_pin] $end_gate $port]
  puts $out [format "%s\t%.3f\t%d\t%s\t%s" $class $slack $depth $start $end]
  dict lappend found $class [list $slack $depth $start $end]
}
close $out

# One line per class, worst first
puts [format "path_classes: %-32s %6s %8s %9s %6s  %s" class ends worst_ns total_ns depth "worst path"]
set rows {}
dict for {class ends} [expr {[info exists found] ? $found : {}}] {
  set ends [lsort -real -index 0 $ends]
  set total 0.0
  foreach end $ends {
    if {[lindex $end 0] < 0} { set total [expr {$total + [lindex $end 0]}] }
  }
  set worst [lindex $ends 0]
  lappend rows [list $class [llength $ends] [lindex $worst 0] $total [lindex $worst 1] "[lindex $worst 2] -> [lindex $worst 3]"]
}
foreach row [lsort -real -index 2 $rows] {
  puts [format "path_classes: %-32s %6d %8.3f %9.3f %6d  %s" {*}$row]
}
puts "path_classes: [llength $paths] ends below $threshold ns, table in $::env(PATH_CLASSES_OUT).tsv"
