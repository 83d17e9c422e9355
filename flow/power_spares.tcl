# Spare cells with the placed logic

source flow/load.tcl
read_db $::env(STAGE_IN)
source flow/timing.tcl
source flow/incremental_eco.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set start_cells [$block getInsts]
puts "power_spares: [llength $start_cells] cells and taps placed"

# Create the spare and tie cells of the plan
source flow/spare_cells.tcl
source $::env(SPARE_CELLS)
puts "power_spares: [llength $spare_cells] spare cells created, [expr {[dict size $tie_nets] / 2}] of them tie cells"

# Tie the supplies
global_connect

# Legalize the spares around the placed logic
set planned [lmap cell $spare_cells { $cell getLocation }]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize_new_cells $start_cells

# Report how far legalization moved the spares
set total 0.0
set farthest 0.0
foreach cell $spare_cells start $planned {
  lassign [$cell getLocation] x y
  set distance [expr {(abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])) / double($units)}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "power_spares: spares moved %.1f um on average, %.1f um at most" \
  [expr {$total / [llength $spare_cells]}] $farthest]

# Keep the spares and their ties from repair
# The tree, the routing repairs and the timing ECO then never resize, buffer
# or remove them.
foreach cell $spare_cells {
  $cell setDoNotTouch 1
}
foreach net [dict values $tie_nets] {
  $net setDoNotTouch 1
}

estimate_parasitics -placement
source flow/report.tcl
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
