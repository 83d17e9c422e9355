# Global placement and scan chains

source flow/load.tcl
read_db $::env(STAGE_IN)
source flow/timing.tcl

# Place the cells
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the chains by location
source flow/scan_stitch.tcl

# Buffer every port beside its pin
buffer_ports -inputs -outputs

# Settle the chain and scan enable cells
global_placement -incremental -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
source flow/report.tcl
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
