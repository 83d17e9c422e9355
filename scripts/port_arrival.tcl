# Clock arrival at the port registers

# Load one corner with the layout's extracted parasitics
set corners $::env(CORNERS)
if {[llength $corners] != 1} {
  puts "port_arrival: one corner per session, not '$corners'"
  puts "PORT ARRIVAL FAIL"
  error "port_arrival: [llength $corners] corners"
}
foreach library $::env([string toupper $corners]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PORT_ARRIVAL_DB)
read_spef $::env(PORT_ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts "port_arrival: $corners corner, $::env(PORT_ARRIVAL_DB) with $::env(PORT_ARRIVAL_SPEF)"

# Find the registers of clk at its data ports
# These are the channelizer and demodulator ports and scan chains 0 to 6,
# the ports that the functional constraints time against clk. SRAMs are left
# out, as in the port budgets' mean arrival, and only data pins count, so that
# a reset synchronizer is no port register.
set clock clk
set block [ord::get_db_block]
set data_pins {}
foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
proc register_of {pin} {
  global block
  set cell [get_cells -of_objects $pin]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    return ""
  }
  return [get_full_name $cell]
}
set inputs {}
foreach pin [get_fanout -from [get_ports {ch0_* ch1_* scan_in[*]}] -endpoints_only] {
  if {[llength [get_ports -quiet [get_full_name $pin]]] || ![dict exists $data_pins [get_full_name $pin]]} continue
  set name [register_of $pin]
  if {$name ne ""} {
    dict set inputs $name 1
  }
}
set clock_pins {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set outputs {}
foreach pin [get_fanin -to [get_ports {dm0_* dm1_* scan_out[*]}] -startpoints_only] {
  if {[llength [get_ports -quiet [get_full_name $pin]]] || ![dict exists $clock_pins [get_full_name $pin]]} continue
  set name [register_of $pin]
  if {$name ne ""} {
    dict set outputs $name 1
  }
}
set port_registers [lsort -unique [concat [dict keys $inputs] [dict keys $outputs]]]
puts "port_arrival: [dict size $inputs] input and [dict size $outputs] output registers of $clock, [llength $port_registers] in all"
if {[dict size $inputs] == 0 || [dict size $outputs] == 0} {
  puts "PORT ARRIVAL FAIL"
  error "port_arrival: no port registers found"
}

# Average the late rising arrival at their clock pins
set arrivals {}
foreach name $port_registers {
  set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "port_arrival: $name has no arrival of $clock"
    puts "PORT ARRIVAL FAIL"
    error "port_arrival: untimed register"
  }
  lappend arrivals [list $arrival $name]
}
set arrivals [lsort -real -index 0 $arrivals]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
puts [format "port_arrival: earliest %.4f ns at %s" {*}[lindex $arrivals 0]]
puts [format "port_arrival: latest %.4f ns at %s" {*}[lindex $arrivals end]]
puts [format "port_arrival: mean %.4f ns over %d registers" $mean [llength $arrivals]]
