# Global route and antennas

set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

# Take capacity off the lower layers
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
source flow/stage_report.tcl
source flow/repair_design.tcl
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize the new cells and route what moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion_repair.rpt

# Protect gates against long wires
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
source flow/stage_report.tcl
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
