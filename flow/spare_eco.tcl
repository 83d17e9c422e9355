# Spare cells on the routed layout

set ::clock_tree_built 1
source flow/corners.tcl
source flow/incremental_eco.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Take out the fill, so that the spares find free sites
remove_fillers
set start_cells [$block getInsts]
puts "spare_eco: [llength $start_cells] cells after removing the fill"

# Start the incremental route ahead of the edits, so that it sees them
global_route -start_incremental

# Create the spare and tie cells of the plan
source flow/spare_cells.tcl
source $::env(SPARE_CELLS)
puts "spare_eco: [llength $spare_cells] spare cells created, [expr {[dict size $tie_nets] / 2}] of them tie cells"

# Tie the supplies of the spares
global_connect

# Place the spares in the free sites nearest to their group's centre
legalize_new_cells $start_cells

# Keep the spares and every start cell from optimization
# The timing ECO stage then repairs with new buffers only, so that no cell of
# release 1.1 is resized or moved.
foreach inst [concat $spare_cells $start_cells] {
  $inst setDoNotTouch 1
}
foreach net [dict values $tie_nets] {
  $net setDoNotTouch 1
}

# Route the tie nets
reroute_changed_nets [lmap net [dict values $tie_nets] { $net getName }]

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
