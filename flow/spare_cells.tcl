# Spare cells and their ties

# Create a spare cell at its group's centre
proc create_spare {name master x y} {
  global block db units
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "spare cells: cannot create $name of $master"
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
    error "spare cells: $name has no pin $pin"
  }
  $iterm connect [dict get $tie_nets $tie/$output]
}
