# Floorplan

source flow/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source $::env(PLAN_TCL)

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
make_tracks
source flow/timing.tcl

# Place the SRAM rows
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {lane_?([01])} $name -> lane] || ![regexp {(cfg|phase|freq|prev|integ)} $name -> role]} {
    error "floorplan: SRAM $name names no lane or role"
  }
  if {[dict exists $placed $lane.$role]} {
    error "floorplan: SRAMs $name and [dict get $placed $lane.$role] share lane $lane and role $role"
  }
  foreach place $macro_places {
    lassign $place place_lane place_role x y orient
    if {$place_lane == $lane && $place_role eq $role} {
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      dict set placed $lane.$role $name
      puts "floorplan: $name at $x $y $orient"
    }
  }
}
if {[dict size $placed] != 10} {
  error "floorplan: placed [dict size $placed] of 10 SRAMs"
}

# Swap flops for scan flops
source flow/scan_swap.tcl

# Cut rows and place taps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# Keep the placer out of the gaps
foreach box $gap_boxes {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# Thin out the cells along the SRAM pin faces
# The nets of every pin on a face turn along it, so the rows there need
# routing room more than the rest of the band.
foreach box $face_boxes {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $::env(FACE_DENSITY)
}

# Keep the pipeline out of the channels
# A channel holds the read registers and drivers of its row. Pipeline cells
# there would be clocked and routed through the gaps.
if {[info exists channel_boxes]} {
  foreach box $channel_boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setMaxDensity $::env(CHANNEL_DENSITY)
  }
}

# Drive the SRAM address pins
source flow/sram_drivers.tcl

# Build the power grid
source flow/pdn.tcl

# Place the pins
foreach pin $pin_places {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

source flow/report.tcl
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
