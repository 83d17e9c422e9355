# Timing ECO on the routed layout

set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the cut resistances of the technology LEF
source flow/cut_resistances.tcl
set cut_resistances [tech_cut_resistances]
puts "eco: cut resistances $cut_resistances"

# Add the shift mode
# The corners of the flow become the scenes of the functional mode.
set_mode func
set_mode shift
set scenes {}
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  lappend scenes func $corner $corner shift $corner shift_$corner
}

# Extract each corner for its scenes
proc extract_corners {} {
  global tech cut_resistances scenes
  set model_resistances {}
  dict for {name ohms} $cut_resistances {
    set layer [$tech findLayer $name]
    dict set model_resistances $name [$layer getResistance]
    $layer setResistance $ohms
  }
  foreach corner $::env(CORNERS) {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env([string toupper $corner]_RC_RULES)
    write_spef $::env(STAGE_OUT).$corner.spef
  }
  dict for {name ohms} $model_resistances {
    [$tech findLayer $name] setResistance $ohms
  }
  foreach {mode corner scene} $scenes {
    read_spef -corner $scene $::env(STAGE_OUT).$corner.spef
  }
}
extract_corners

# Read the constraints of both modes
# They are read after the parasitics, as in sign-off, because the port budgets
# refer to a register at the mean clock arrival, chosen when the file is read.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# Report slack and electrical checks in every scene
proc report_state {label} {
  global scenes figures
  set report $::env(STAGE_OUT).$label.rpt
  file delete $report
  foreach {mode corner scene} $scenes {
    foreach {side check} {max setup min hold} {
      set slack [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
      dict set figures ${check}_slack_${mode}_${corner}_${label}_ns $slack
      puts "eco: $label $mode $corner $check slack $slack ns"
      report_checks -path_delay $side -scenes $scene -fields {slew cap fanout} -digits 3 >> $report
    }
  }
  foreach mode {func shift} {
    set mode_scenes [lmap {name corner scene} $scenes { if {$name ne $mode} continue; set scene }]
    foreach {check option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
      with_output_to_variable text [list report_check_types $option -violators -scenes $mode_scenes -digits 3]
      set count [regexp -all -line {\(VIOLATED\)\s*$} $text]
      dict set figures ${check}_violations_${mode}_${label} $count
      puts "eco: $label $mode $check violations $count"
      set file [open $report a]
      puts $file "Mode $mode\n$text"
      close $file
    }
  }
}
set figures {}
report_state before

# Decide what needs repair
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_options $::env(ECO_HOLD_OPTIONS)
set setup_repair 0
set hold_repair 0
set electrical_repair 0
dict for {name value} $figures {
  if {[string match setup_slack_* $name] && $value < $setup_margin} {
    set setup_repair 1
  } elseif {[string match hold_slack_* $name] && $value < $hold_margin} {
    set hold_repair 1
  } elseif {[string match *_violations_* $name] && $value > 0} {
    set electrical_repair 1
  }
}

# Record each cell's master and place, and each net's pins
proc layout_state {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap pin [$net getITerms] { $pin getName }]]
  }
  return [list $cells $nets]
}
lassign [layout_state] cells_before nets_before

set changes {}
set changed_cells {}
if {$setup_repair || $hold_repair || $electrical_repair} {
  # Start the incremental route ahead of the edits, so that it sees them
  global_route -start_incremental

  # Repair slew, capacitance and fanout
  if {$electrical_repair} {
    puts "eco: repairing slew, capacitance and fanout"
    source flow/repair_design.tcl
  }

  # Repair setup, by sizing first and buffering only where sizing falls short
  if {$setup_repair} {
    puts "eco: repairing setup to a margin of $setup_margin ns"
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_pin_swap -skip_gate_cloning
    if {[sta::time_sta_ui [sta::worst_slack -max]] < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin -sequence sizeup,buffer -skip_pin_swap -skip_gate_cloning
    }
  }

  # Repair hold
  if {$hold_repair} {
    puts "eco: repairing hold to a margin of $hold_margin ns"
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  }

  # List what the repair changed
  set cells_after [lindex [layout_state] 0]
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend changes "removed $name [lindex $state 0]"
    } elseif {[lindex $state 0] ne [lindex [dict get $cells_after $name] 0]} {
      lappend changes "resized $name [lindex $state 0] [lindex [dict get $cells_after $name] 0]"
      dict set changed_cells $name 1
    } elseif {$state ne [dict get $cells_after $name]} {
      lappend changes "moved $name [lindex $state 0]"
      dict set changed_cells $name 1
    }
  }
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend changes "inserted $name [lindex $state 0]"
      dict set changed_cells $name 1
    }
  }
}
dict set figures changes [llength $changes]

if {[llength $changes] == 0} {
  # Pass the routed database through
  puts "eco: no change needed, the routed database passes through unchanged"
  foreach name [dict keys $figures *_before*] {
    dict set figures [string map {_before _after} $name] [dict get $figures $name]
  }
  file delete $::env(STAGE_OUT).after.rpt $::env(STAGE_OUT).drc.rpt
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT).odb
  file mtime $::env(STAGE_OUT).odb [clock seconds]
  write_def $::env(STAGE_OUT).def
} else {
  foreach change $changes {
    puts "eco: $change"
  }
  puts "eco: [llength $changes] changes"

  # Legalize the new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Remove the wires of nets whose pins changed or moved
  set nets_placed [lindex [layout_state] 1]
  set rewired {}
  dict for {name pins} $nets_placed {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set rewired $name 1
    }
  }
  foreach name [dict keys $changed_cells] {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set rewired [$net getName] 1
      }
    }
  }
  foreach name [dict keys $rewired] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $rewired] nets to route again"

  # Route the changed nets
  global_route -end_incremental
  set layers [split $::env(SIGNAL_LAYERS) -]
  set route_options [list -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer [lindex $layers 0] \
    -top_routing_layer [lindex $layers 1] -verbose 1 {*}$::env(DETAILED_ROUTE_OPTIONS)]
  detailed_route {*}$route_options

  # Repair antennas on the new wires
  # Rerouted long nets can break the antenna rules again, so diodes are added
  # and the nets routed until none is left.
  for {set round 1} {[check_antennas] > 0 && $round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_options
  }

  # Count what the router left
  set violations 0
  if {[file exists $::env(STAGE_OUT).drc.rpt]} {
    set drc_report [open $::env(STAGE_OUT).drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_report]]
    close $drc_report
  }
  puts "figure router_violations $violations"
  dict set figures router_violations $violations

  # Time the result on fresh parasitics
  extract_corners
  report_state after

  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

# Save the figures before and after
set figure_file [open $::env(STAGE_OUT).figures w]
dict for {name value} $figures {
  puts $figure_file "$name $value"
}
close $figure_file
