# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and straps
# The met4 pitch is under half a gap, so that every gap between SRAMs
# holds straps of both nets and its rows reach met5.
set strap_width $::env(PDN_STRAP_WIDTH)
define_pdn_grid -name block -voltage_domains Core -pins met5
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width $strap_width -pitch $::env(PDN_MET4_PITCH) -offset [expr {$::env(PDN_MET4_PITCH) / 4}]
add_pdn_stripe -grid block -layer met5 -width $strap_width -pitch $::env(PDN_MET5_PITCH) -offset [expr {$::env(PDN_MET5_PITCH) / 4}]
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# SRAM rings
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -voltage_domains Core -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
