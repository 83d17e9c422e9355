# Figures after the placement stages

source flow/report.tcl

# Add hold and the clock tree
set figures [open $::env(STAGE_OUT).figures a]
foreach {name value} [list \
    hold_slack_ns [format %.3f [sta::worst_slack -min]] \
    hold_negative_slack_ns [format %.3f [sta::total_negative_slack -min]]] {
  puts "figure $name $value"
  puts $figures "$name $value"
}
close $figures
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(STAGE_OUT).hold.rpt
report_clock_skew -digits 3
if {[catch {source scripts/clock_report.tcl} message]} {
  puts "stage_report: $message"
}
