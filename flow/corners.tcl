# Corners and saved stage

# Read each corner's libraries
# The SRAM has a typical view only, so every corner lists that one file.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(STAGE_IN)
source flow/timing.tcl

# Keep clock trunks on the upper layers
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# Pad tie cells away from their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
