# Clock tree

source flow/corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tree_master [$db findMaster $::env(CLOCK_TREE_INVERTER)]
set buffer_master [$db findMaster $::env(CLOCK_TREE_BUFFER)]
set leaf_master [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]

# Find the SRAM rows and the band between them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set middle [expr {[[$block getDieArea] yMax] / 2}]
set band_low [[$block getCoreArea] yMin]
set band_high [[$block getCoreArea] yMax]
foreach box $srams {
  if {[$box yMax] <= $middle} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } elseif {[$box yMin] >= $middle} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set band_middle [expr {($band_low + $band_high) / 2}]

# Find the clock port and the lane gates on its net
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set gates {}
set ungated_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] eq $gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated_sinks $iterm
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
puts "cts: [llength $gates] lane gates, [llength $ungated_sinks] ungated sinks, band [ord::dbu_to_microns $band_low] to [ord::dbu_to_microns $band_high] um"
if {[llength $gates] == 0} {
  error "cts: no $::env(CLOCK_GATE_CELL) on $::env(CLOCK_PORT)"
}

# Place a cell of the tree beside any SRAM that it would land on
proc place_tree_cell {inst x y} {
  global srams
  set margin [ord::microns_to_dbu 4]
  foreach box $srams {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set moves [list \
          [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
          [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
          [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
          [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Make a cell of the tree with its output net
proc add_tree_cell {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm connect [expr {[$iterm isOutputSignal] ? $net : $input_net}]
  }
  place_tree_cell $inst $x $y
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Split points {object x y} into near-equal groups, cutting the longer side
proc split_evenly {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set first [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $points]) * $first / $parts))}]
  return [concat \
      [split_evenly [lrange $points 0 [expr {$cut - 1}]] $first] \
      [split_evenly [lrange $points $cut end] [expr {$parts - $first}]]]
}

proc centre {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
}

# Group sinks into leaf clusters
# Sinks are first sorted by side of the SRAM rows, so that no cluster spans a
# row, because its wire would detour through a gap.
proc leaf_clusters {sinks limit span} {
  global band_low band_high
  set margin [ord::microns_to_dbu 5]
  set zones {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set zone [expr {$y > $band_high + $margin ? "north" : ($y < $band_low - $margin ? "south" : "band")}]
    dict lappend zones $zone [list $iterm $x $y]
  }
  set work {}
  foreach group [dict values $zones] {
    lappend work {*}[split_evenly $group [expr {int(ceil(double([llength $group]) / $limit))}]]
  }

  # Halve clusters that are still too wide, as along the channels
  set clusters {}
  while {[llength $work] > 0} {
    set group [lindex $work end]
    set work [lrange $work 0 end-1]
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent > $span && [llength $group] > 1} {
      lappend work {*}[split_evenly $group 2]
    } else {
      lappend clusters $group
    }
  }
  return $clusters
}

# Build a branch down to its leaf heads
# Every branch gets the same fanouts level by level, so all leaves sit at
# the same depth, and each buffer stands at the centre of what it drives.
proc build_tree {name input_net heads fanouts} {
  global tree_master tree_nets
  if {[llength $fanouts] == 0} {
    foreach head $heads {
      [lindex $head 0] connect $input_net
    }
    return
  }
  set index 0
  foreach group [split_evenly $heads [lindex $fanouts 0]] {
    lassign [centre $group] x y
    set inst [add_tree_cell $tree_master ${name}_$index $input_net $x $y]
    set net [output_net $inst]
    lappend tree_nets $net
    build_tree ${name}_$index $net $group [lrange $fanouts 1 end]
    incr index
  }
}

# Move a cluster of sinks onto a net
proc move_sinks {cluster net} {
  foreach point $cluster {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Build the trunk from the port up the centre gap
# Each segment is one buffer driving at most the trunk spacing of wire on the
# upper layers. The last segment ends at the branch buffers.
set spacing [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPACING)]
set segments [expr {max(1, int(ceil(double($band_middle - $port_y) / $spacing)))}]
set step [expr {($band_middle - $port_y) / $segments}]
set trunk_net $clock_net
set tree_nets {}
set heads_built {}
for {set index 0} {$index < $segments} {incr index} {
  set inst [add_tree_cell $tree_master clock_trunk$index $trunk_net $port_x [expr {$port_y + $index * $step}]]
  set trunk_net [output_net $inst]
  lappend tree_nets $trunk_net
}

# Split into the ungated branch and one branch for each lane
# The tree is built of inverters, which are faster than buffers of the same
# drive. A branch buffer stands in for one where their count would be odd.
set inverters [expr {$segments + 1 + [llength $::env(CLOCK_TREE_FANOUTS)]}]
set branch_master [expr {$inverters % 2 ? $buffer_master : $tree_master}]
set branches {}
set inst [add_tree_cell $branch_master clock_ungated $trunk_net $port_x $band_middle]
lappend branches [list ungated "" [output_net $inst] $ungated_sinks]
foreach gate $gates {
  set index [expr {[llength $branches] - 1}]
  set inst [add_tree_cell $branch_master clock_lane$index $trunk_net $port_x $band_middle]
  set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  lappend branches [list lane$index $gate [output_net $inst] $sinks]
  puts "cts: [$gate getName] on clock_lane$index"
}

# Give every leaf cluster its head
# A lane's clusters each get a copy of the lane gate, which drives the
# cluster directly and shares the lane's enable. Ungated clusters get a
# buffer of about the same delay.
foreach branch $branches {
  lassign $branch label gate branch_net sinks
  set clusters [leaf_clusters $sinks $::env(CLOCK_LEAF_SINKS) [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]]
  set heads {}
  set index 0
  foreach cluster $clusters {
    lassign [centre $cluster] x y
    if {$gate eq ""} {
      set head [odb::dbInst_create $block $leaf_master clock_${label}_leaf$index]
      set head_net [odb::dbNet_create $block clock_${label}_leaf${index}_out]
      [$head findITerm X] connect $head_net
      set input [$head findITerm A]
      move_sinks $cluster $head_net
    } elseif {$index == 0} {
      set head $gate
      set head_net [[$gate findITerm GCLK] getNet]
      set input [$gate findITerm CLK]
      $input disconnect
    } else {
      set head [odb::dbInst_create $block $gate_master [$gate getName]_clone$index]
      set head_net [odb::dbNet_create $block [$gate getName]_clone${index}_out]
      [$head findITerm GATE] connect [[$gate findITerm GATE] getNet]
      [$head findITerm SCE] connect [[$gate findITerm SCE] getNet]
      [$head findITerm GCLK] connect $head_net
      set input [$head findITerm CLK]
      move_sinks $cluster $head_net
    }
    $head_net setSigType CLOCK
    place_tree_cell $head $x $y
    lappend heads_built $head
    lappend heads [list $input $x $y]
    incr index
  }
  set sizes [lmap cluster $clusters {llength $cluster}]
  puts "cts: $label: [llength $sinks] sinks in [llength $clusters] leaf clusters of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes]"
  build_tree clock_$label $branch_net $heads $::env(CLOCK_TREE_FANOUTS)
  lappend tree_nets $branch_net
}

# Give the upper nets double width and spacing
set trunk_layers [string map {- :} $::env(CLOCK_TRUNK_LAYERS)]
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect

# Legalize the new cells
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size every head for a common delay
# Small clusters make fast heads, so each head gets the weakest size whose
# delay comes nearest the slowest head's, within the slew bound at its sinks.
proc head_timing {clock_pin sinks} {
  set input [get_property $clock_pin arrival_max_rise]
  set total 0.0
  set slew 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  list [expr {$total / [llength $sinks] - $input}] $slew
}

set head_entries {}
foreach head $heads_built {
  set cell [get_cells [$head getName]]
  set clock_pin [get_pins [$head getName]/[expr {[$head getMaster] eq $gate_master ? "CLK" : "A"}]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  lappend head_entries [list $head $clock_pin $sinks [lindex [head_timing $clock_pin $sinks] 0]]
}
set target [tcl::mathfunc::max {*}[lmap entry $head_entries {lindex $entry 3}]]
set resized 0
foreach entry $head_entries {
  lassign $entry head clock_pin sinks delay
  set sizes [expr {[$head getMaster] eq $gate_master ? $::env(CLOCK_GATE_SIZES) : $::env(CLOCK_LEAF_SIZES)}]
  set best [$head getMaster]
  set best_gap [expr {$target - $delay}]
  foreach name $sizes {
    set master [$db findMaster $name]
    $head swapMaster $master
    lassign [head_timing $clock_pin $sinks] delay slew
    if {$slew <= $::env(CLOCK_LEAF_SLEW) && abs($target - $delay) < abs($best_gap)} {
      set best $master
      set best_gap [expr {$target - $delay}]
    }
  }
  $head swapMaster $best
  if {[$best getName] ni [lrange $sizes end end]} {
    incr resized
  }
}
puts "cts: [llength $head_entries] heads sized for [format %.3f $target] ns, $resized made weaker"
detailed_placement

# Keep the tree as built
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# Build the other clocks' trees
clock_tree_synthesis -clk_nets $::env(OTHER_CLOCK_PORTS) -buf_list $::env(CLOCK_BUFFERS) {*}$::env(CTS_OPTIONS)

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/stage_report.tcl

# Repair setup, then hold with margin
# Hold is repaired by buffers alone, because no delay cell is approved.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/stage_report.tcl
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_sdc $::env(STAGE_OUT).sdc
