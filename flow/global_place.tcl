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

# Drop the strips along the SRAM faces
# The legalizer takes every blockage that is not soft as a hard one, and the
# strips hold fixed taps and SRAM drivers.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
source flow/report.tcl
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
