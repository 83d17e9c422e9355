# Views for the chip top, one corner

set ::clock_tree_built 1
source flow/corners.tcl
set corner [lindex $::env(CORNERS) 0]
set pvt $::env([string toupper $corner]_PVT)
set name $::env(VIEWS_DIR)/$::env(DESIGN)

# Extract and time the routed layout
extract_parasitics -ext_model_file $::env([string toupper $corner]_RC_RULES)
write_spef $name.$pvt.spef
read_spef $name.$pvt.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 > $name.$pvt.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $name.$pvt.hold.rpt
report_clock_skew -digits 3

write_timing_model -library_name $::env(DESIGN)_$pvt $name.$pvt.lib

# Write the abstract and measure the tree once, at the slow corner
if {$corner eq "slow"} {
  write_abstract_lef $name.lef
  if {[catch {source scripts/clock_report.tcl} message]} {
    puts "views: $message"
  }
}
