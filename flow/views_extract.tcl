# Parasitics of one corner for the views

set corner [lindex $::env(CORNERS) 0]
set pvt $::env([string toupper $corner]_PVT)

# Extract from the routed DEF
# This session runs in OpenROAD, because the router's own extraction gave 5 to
# 9% more wire capacitance than OpenRCX with the same rules and layout. Reading
# the technology LEF afresh also keeps its cut resistances, which the flow's
# wire model had overwritten in the database.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_IN)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env([string toupper $corner]_RC_RULES)
write_spef $::env(VIEWS_DIR)/$::env(DESIGN).$pvt.spef
puts "views_extract: $::env(VIEWS_DIR)/$::env(DESIGN).$pvt.spef written"
