# Repair and detailed placement

source flow/load.tcl
read_db $::env(STAGE_IN)
source flow/timing.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
source flow/repair_design.tcl

# Legalize
# Tie cells get a site of room on each side, because conb_1 next to some
# cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Estimate routing overflow
# Global routing runs after the database is written, so that the placed
# database carries no route guides.
global_route -verbose -allow_congestion -congestion_report_file $::env(STAGE_OUT).congestion.rpt
