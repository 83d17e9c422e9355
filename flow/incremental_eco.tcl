# Incremental placement and routing of an ECO

# Legalize the new cells alone
# Every start cell is locked, so the new cells go to the free sites nearest to
# where they were put, and no start cell moves.
proc legalize_new_cells {start_cells} {
  set locked {}
  foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the nets whose pins changed since global_route -start_incremental
# The old wires of those nets are removed first, so that the router takes the
# changed pins from the new guides. Rerouted long nets can break the antenna
# rules again, so diodes are added and the new wires routed again, a few
# rounds at most. A metal-only change adds no diode, and only counts the
# antenna violations.
proc reroute_changed_nets {names {diodes 1}} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "reroute: [llength $names] nets to route again"

  global_route -end_incremental
  set layers [split $::env(SIGNAL_LAYERS) -]
  set route_options [list -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer [lindex $layers 0] \
    -top_routing_layer [lindex $layers 1] -verbose 1 {*}$::env(DETAILED_ROUTE_OPTIONS)]
  detailed_route {*}$route_options

  if {$diodes} {
    for {set round 1} {[check_antennas] > 0 && $round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
      repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
      detailed_route {*}$route_options
    }
  } else {
    puts "figure antenna_violations [check_antennas]"
  }

  # Count what the router left
  set violations 0
  if {[file exists $::env(STAGE_OUT).drc.rpt]} {
    set report [open $::env(STAGE_OUT).drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "figure router_violations $violations"
  return $violations
}
