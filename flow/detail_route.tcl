# Detailed route

set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt \
  -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1 {*}$::env(DETAILED_ROUTE_OPTIONS)
check_antennas

# Count what the router left
set violations 0
if {[file exists $::env(STAGE_OUT).drc.rpt]} {
  set report [open $::env(STAGE_OUT).drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "figure router_violations $violations"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
