# Fill and final netlists

set ::clock_tree_built 1
source flow/corners.tcl

# Fill the rows and tie every supply pin
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
write_verilog -include_pwr_gnd $::env(STAGE_OUT).power.v
write_sdc $::env(STAGE_OUT).sdc
