# Functional ECO on the routed layout

set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

# Database names escape the brackets of bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "functional_eco: no instance $name"
  }
  return $inst
}

# Record each cell and each net's pins
proc layout_state {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap pin [$net getITerms] { $pin getName }]]
  }
  return [list $cells $nets]
}

# Take out the fill, so that the new cells find free sites
remove_fillers
lassign [layout_state] cells_before nets_before
puts "functional_eco: [dict size $cells_before] cells after removing the fill"

# Start the incremental route ahead of the edits, so that it sees them
global_route -start_incremental

# Create the new registers on their scan twins
# The flow swaps every flop for its scan twin after the floorplan, so a new
# register is made on the twin at once and stitched into a chain below. The
# twin of drive 4 is taken, because each new register sits beside its clock
# leaf and its output crosses to the next register of its pipe and chain.
set new_cells {}
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master pins
  set twin [$db findMaster [regsub {_\d+$} [regsub {__(e?df)} $master {__s\1}] {_4}]]
  if {$twin eq "NULL"} {
    error "functional_eco: $master has no scan twin"
  }
  set flop [odb::dbInst_create $block $twin [db_name $name]]
  set output [odb::dbNet_create $block [db_name [regsub {\$_DFF\w*$} $name {}]]]
  [$flop findITerm Q] connect $output
  dict set new_flops $name $flop
  dict set new_cells [$flop getName] $flop
}

# Create the cone cells
# Cone cells are named eco_cell_N; the patch keeps each one's name in the
# patched netlist for reference.
foreach entry $eco_cells {
  lassign $entry name master origin pins
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "functional_eco: cannot create $name of $master"
  }
  dict set new_cells $name $cell
}

# Resolve a net reference of the patch
proc patch_net {reference} {
  global block new_flops
  lassign $reference kind first second
  switch $kind {
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
      return $net
    }
    flop {
      return [[[dict get $new_flops $first] findITerm $second] getNet]
    }
    pin {
      set net [[[find_inst $first] findITerm $second] getNet]
      if {$net eq "NULL"} {
        error "functional_eco: $first/$second has no net"
      }
      return $net
    }
    port {
      return [[$block findBTerm $first] getNet]
    }
    default {
      error "functional_eco: reference $reference is not handled"
    }
  }
}

# Connect the cone cells and the new registers' data pins
foreach entry $eco_cells {
  lassign $entry name master origin pins
  set cell [dict get $new_cells $name]
  foreach {pin reference} $pins {
    [$cell findITerm $pin] connect [patch_net $reference]
  }
}
foreach entry $eco_flops {
  lassign $entry name master pins
  set flop [dict get $new_flops $name]
  foreach {pin reference} $pins {
    if {$pin in {CLK Q}} continue
    [$flop findITerm $pin] connect [patch_net $reference]
  }
}

# Hand the changed registers their new next-state logic
set dead_nets {}
foreach entry $eco_registers {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  lappend dead_nets $old_net
}
puts "functional_eco: [llength $eco_registers] register inputs connected to new logic"

# Sweep the logic that drives nothing now
# A net without loads loses its driver when that is a logic cell, and the
# driver's inputs are looked at in turn. Antenna diodes do not count as loads.
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[regexp {__(s?e?df|sdlclkp|dlclkp|tap|fill|decap|diode)} $name]} {
    return 0
  }
  return 1
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set removed {}
set dead_names [lmap net $dead_nets { $net getName }]
while {[llength $dead_names] > 0} {
  set net [$block findNet [lindex $dead_names end]]
  set dead_names [lrange $dead_names 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [net_loads $net]] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![logic_cell $driver]} continue
  set outputs {}
  foreach iterm [$driver getITerms] {
    set output [$iterm getNet]
    if {[$iterm isOutputSignal] && $output ne "NULL"} {
      lappend outputs $output
    }
  }
  if {[llength [lmap output $outputs { if {[llength [$output getBTerms]] + [llength [net_loads $output]] == 0} continue; set output }]] > 0} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
      lappend dead_names [$input getName]
    }
  }
  dict set removed [$driver getName] [list [[$driver getMaster] getName] "drove only the next-state logic that the patch replaces"]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    foreach iterm [$output getITerms] {
      set diode [$iterm getInst]
      dict set removed [$diode getName] [list [[$diode getMaster] getName] "antenna diode on a net that is removed"]
      odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $output
  }
}
puts "functional_eco: [dict size $removed] cells removed"

# Place each new cell at the middle of what it connects to
# Cells that reach only other new cells wait until a neighbour has a place.
proc connected_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [dict get $placed [$neighbour getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
proc place_at_centres {names} {
  global placed new_cells
  set waiting $names
  while {[llength $waiting] > 0} {
    set still_waiting {}
    foreach name $waiting {
      set centre [connected_centre [dict get $new_cells $name] $placed]
      if {$centre eq {}} {
        lappend still_waiting $name
      } else {
        dict set placed $name $centre
      }
    }
    if {[llength $still_waiting] == [llength $waiting]} {
      error "functional_eco: $still_waiting connect to no placed cell"
    }
    set waiting $still_waiting
  }
  foreach name $names {
    set inst [dict get $new_cells $name]
    $inst setLocation {*}[dict get $placed $name]
    $inst setPlacementStatus PLACED
  }
}
place_at_centres [dict keys $new_cells]

# Clock each new register from the nearest leaf of its lane's gate
# The tree's leaves are clones of the lane's clock gate. A leaf takes at most
# two new registers and ten sinks in all, so that its slew stays near the
# tree's.
set leaves {}
set leaf_sinks {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*lane_gate\.gate_cell)(_clone\d+)?$} [$inst getName] -> gate]} continue
  set leaf_net [[$inst findITerm GCLK] getNet]
  if {$leaf_net eq "NULL"} continue
  foreach iterm [$leaf_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      dict lappend leaves $gate $inst
      dict set leaf_sinks [$inst getName] [llength [lmap pin [$leaf_net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]]
      break
    }
  }
}
set leaf_gate {}
dict for {gate instances} $leaves {
  foreach leaf $instances {
    dict set leaf_gate [[[$leaf findITerm GCLK] getNet] getName] $gate
  }
}
set used_leaves {}
foreach entry $eco_flops {
  lassign $entry name master pins
  set gate [lindex [dict get $pins CLK] 1]
  if {![dict exists $leaves $gate]} {
    error "functional_eco: no leaf of $gate"
  }
  set flop [dict get $new_flops $name]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $gate] {
    set added [expr {[dict exists $used_leaves [$leaf getName]] ? [dict get $used_leaves [$leaf getName]] : 0}]
    if {$added >= 2 || [dict get $leaf_sinks [$leaf getName]] + $added >= 10} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  dict incr used_leaves [$best getName]
  [$flop findITerm CLK] connect [[$best findITerm GCLK] getNet]
  dict set placed [$flop getName] [$best getLocation]
  puts "functional_eco: [$flop getName] clocked by [$best getName] with [dict get $leaf_sinks [$best getName]] sinks, [expr {$best_distance / 1000.0}] um away"
}

# Move each new register beside its leaf, and the cone cells after them
# A short clock wire matters more than the data wires of these registers,
# which have a whole cycle.
set cone_names {}
dict for {name inst} $new_cells {
  if {[dict exists $new_flops [string map {\\[ [ \\] ]} $name]]} {
    $inst setLocation {*}[dict get $placed $name]
  } else {
    lappend cone_names $name
    dict unset placed $name
  }
}
place_at_centres $cone_names

# Stitch each new register into a chain after a scan flop of its lane
# The new register takes over the successor's scan input, so every chain
# keeps its ends. Each register goes after the nearest flop on the same clock
# gate whose chain has grown by at most twelve registers more than the least
# grown chain through that gate's flops. The chains then stay within the
# floorplan check's balance, and few scan wires grow long.
set scan_successor {}
set scan_flops {}
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin eq "NULL" || [dict exists $new_cells [$inst getName]]} continue
  lappend scan_flops $inst
  set net [$scan_pin getNet]
  if {$net ne "NULL"} {
    dict lappend scan_successor [$net getName] $inst
  }
}

# Trace the chains from their first flops
# Hold buffers and repair inverters can stand between a flop's Q and the next
# flop's SCD.
proc scan_next {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {$depth < 8 && [regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName] -> kind]} {
      set output [[$inst findITerm [expr {[string match *inv $kind] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        set next [scan_next $output [expr {$depth + 1}]]
        if {$next ne ""} {
          return $next
        }
      }
    }
  }
  return ""
}
set next_flop {}
set has_previous {}
foreach inst $scan_flops {
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} continue
  set next [scan_next $output 0]
  if {$next ne ""} {
    dict set next_flop [$inst getName] $next
    dict set has_previous [$next getName] 1
  }
}
set chain_of {}
set chain_count 0
foreach inst $scan_flops {
  if {[dict exists $has_previous [$inst getName]]} continue
  set flop $inst
  while {$flop ne "" && ![dict exists $chain_of [$flop getName]]} {
    dict set chain_of [$flop getName] $chain_count
    set flop [expr {[dict exists $next_flop [$flop getName]] ? [dict get $next_flop [$flop getName]] : ""}]
  }
  incr chain_count
}
set chain_flops {}
set chain_added {}
foreach inst $scan_flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![dict exists $leaf_gate [$clock_net getName]]} continue
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL" || ![dict exists $scan_successor [$output getName]]} continue
  if {[llength [dict get $scan_successor [$output getName]]] != 1} continue
  set chain [dict get $chain_of [$inst getName]]
  dict set chain_added $chain 0
  lappend chain_flops [list $inst $chain [dict get $leaf_gate [$clock_net getName]] {*}[$inst getLocation]]
}
puts "functional_eco: [dict size $chain_added] chains on the lanes' gates, $chain_count in all"

set used_flops {}
foreach entry $eco_flops {
  lassign $entry name master pins
  set gate [lindex [dict get $pins CLK] 1]
  set flop [dict get $new_flops $name]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  set least ""
  foreach candidate $chain_flops {
    lassign $candidate inst chain flop_gate
    if {$flop_gate eq $gate && ($least eq "" || [dict get $chain_added $chain] < $least)} {
      set least [dict get $chain_added $chain]
    }
  }
  foreach candidate $chain_flops {
    lassign $candidate inst chain flop_gate flop_x flop_y
    if {$flop_gate ne $gate || [dict exists $used_flops [$inst getName]]} continue
    if {[dict get $chain_added $chain] > $least + 12} continue
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set best $inst
    set best_chain $chain
    set best_distance $distance
  }
  if {$best eq ""} {
    error "functional_eco: no chain flop for [$flop getName]"
  }
  dict set used_flops [$best getName] 1
  dict incr chain_added $best_chain
  set output [[$best findITerm Q] getNet]
  set successor [[lindex [dict get $scan_successor [$output getName]] 0] findITerm SCD]
  $successor disconnect
  $successor connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $output
  [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
  puts "functional_eco: [$flop getName] stitched into chain $best_chain after [$best getName],\
    [expr {$best_distance / 1000.0}] um away"
}
puts "functional_eco: registers added to the chains: [dict values $chain_added]"

# Tie the supplies of the new cells
global_connect

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Keep every cell of release 1.0 as it is
# The timing ECO stage then repairs with new cells and buffers only. A start
# cell that it resized could no longer fit its site and would move.
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "functional_eco: $kept cells of the start layout marked not to be touched"

# List what the patch changed
lassign [layout_state] cells_after nets_after
set report [open $::env(STAGE_OUT).changes w]
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    set reason [expr {[dict exists $removed $name] ? [lindex [dict get $removed $name] 1] : "not removed by the sweep"}]
    puts $report "removed $name [lindex $state 0] $reason"
  } elseif {$state ne [dict get $cells_after $name]} {
    puts $report "moved $name [lindex $state 0]"
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts $report "added $name [lindex $state 0]"
  }
}
close $report

# Remove the wires of nets whose pins changed
set rewired {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set rewired $name 1
  }
}
foreach name [dict keys $rewired] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "functional_eco: [dict size $rewired] nets to route again"

# Route the changed nets
global_route -end_incremental
set layers [split $::env(SIGNAL_LAYERS) -]
set route_options [list -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] -verbose 1 {*}$::env(DETAILED_ROUTE_OPTIONS)]
detailed_route {*}$route_options

# Repair antennas on the new wires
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

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
