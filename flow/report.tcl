# Stage figures

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Slack apart from the scan ports
proc is_scan_path {end} {
  set pins [[$end path] pins]
  set ends [list [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  return [expr {[llength [lsearch -all -regexp $ends {^scan_(in|out)\[}]] > 0}]
}
set functional_slack none
set functional_end ""
foreach end [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack] {
  set slack [sta::time_sta_ui [$end slack]]
  if {![is_scan_path $end] && ($functional_slack eq "none" || $slack < $functional_slack)} {
    set functional_slack $slack
    set functional_end [get_full_name [lindex [[$end path] pins] 0]]
  }
}
set functional_tns 0.0
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  if {![is_scan_path $end]} {
    set functional_tns [expr {$functional_tns + [sta::time_sta_ui [$end slack]]}]
  }
}

# Slew at the SRAM address and mask pins
set sram_slew 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]] {
  if {[regexp {/(addr0|addr1|wmask0)\[} [get_full_name $pin]]} {
    set sram_slew [expr {max($sram_slew, [get_property $pin slew_max])}]
  }
}

set figures [open $::env(STAGE_OUT).figures w]
foreach {name value} [list \
    cells $cells \
    taps $taps \
    cell_area_um2 [format %.0f $cell_area] \
    utilization_pct [format %.2f $utilization] \
    worst_slack_ns [format %.3f [sta::worst_slack -max]] \
    functional_slack_ns [format %.3f $functional_slack] \
    functional_tns_ns [format %.3f $functional_tns] \
    total_negative_slack_ns [format %.3f [sta::total_negative_slack -max]] \
    sram_pin_slew_ns [format %.4f $sram_slew]] {
  puts "figure $name $value"
  puts $figures "$name $value"
}
close $figures

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(STAGE_OUT).timing.rpt
if {$functional_end ne ""} {
  report_checks -path_delay max -to $functional_end -fields {slew cap fanout} -digits 3 > $::env(STAGE_OUT).functional.rpt
}
