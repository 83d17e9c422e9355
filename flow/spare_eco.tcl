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

# Create a spare cell at its group's centre
proc create_spare {name master x y} {
  global block db units
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "spare_eco: cannot create $name of $master"
  }
  $cell setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# Tie cells drive the spare inputs from both outputs
# Each output of a tie cell is a net of its own, so that a metal-only ECO that
# needs a constant takes either one.
set tie_nets {}
set spare_cells {}
proc spare_tie {name master x y} {
  global block tie_nets spare_cells
  set cell [create_spare $name $master $x $y]
  foreach {output level} {LO low HI high} {
    set net [odb::dbNet_create $block ${name}_$level]
    [$cell findITerm $output] connect $net
    dict set tie_nets $name/$output $net
  }
  lappend spare_cells $cell
}
proc spare_cell {name master x y group} {
  global spare_cells
  lappend spare_cells [create_spare $name $master $x $y]
}
proc spare_tie_input {name pin tie output} {
  global block tie_nets
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_eco: $name has no pin $pin"
  }
  $iterm connect [dict get $tie_nets $tie/$output]
}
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
