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

# Tell the lane gates from the gates of register groups
# A group's registers hold most of the time, so its gate stands at a leaf of
# the ungated branch like a leaf buffer, because a branch of its own would cost
# more clock power than the gate saves. With CLOCK_LANE_GATES empty every
# gate on the clock net is a lane gate.
set group_gates {}
if {$::env(CLOCK_LANE_GATES) ne ""} {
  set lane_gates {}
  foreach gate $gates {
    if {[string match $::env(CLOCK_LANE_GATES) [$gate getName]]} {
      lappend lane_gates $gate
    } else {
      lappend group_gates $gate
    }
  }
  set gates $lane_gates
  puts "cts: [llength $group_gates] group gates at the leaves of the ungated branch"
}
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

# Sinks on a gate's output
proc gate_sinks {gate} {
  lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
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

# Tell the band from the channels beyond the SRAM rows
# With CLOCK_STRIP_IN_BAND set, sinks in the strips west and east of the rows
# count as band sinks, since no SRAM stands between them and the band.
set row_west [tcl::mathfunc::min {*}[lmap box $srams {$box xMin}]]
set row_east [tcl::mathfunc::max {*}[lmap box $srams {$box xMax}]]
proc zone_of {x y} {
  global band_low band_high row_west row_east
  set margin [ord::microns_to_dbu 5]
  if {$::env(CLOCK_STRIP_IN_BAND) && ($x < $row_west - $margin || $x > $row_east + $margin)} {
    return band
  }
  expr {$y > $band_high + $margin ? "north" : ($y < $band_low - $margin ? "south" : "band")}
}

proc extent {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Group sinks into leaf clusters
# Sinks are first sorted by side of the SRAM rows, so that no cluster spans a
# row, because its wire would detour through a gap.
proc leaf_clusters {sinks limit span} {
  set zones {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    dict lappend zones [zone_of $x $y] [list $iterm $x $y]
  }
  set clusters {}
  dict for {zone group} $zones {
    set work [split_evenly $group [expr {int(ceil(double([llength $group]) / $limit))}]]

    # Halve clusters that are still too wide, as along the channels
    set done {}
    while {[llength $work] > 0} {
      set points [lindex $work end]
      set work [lrange $work 0 end-1]
      if {[extent $points] > $span && [llength $points] > 1} {
        lappend work {*}[split_evenly $points 2]
      } else {
        lappend done $points
      }
    }

    # Merge each small cluster into the nearest one that stays within bounds
    # A cluster of one to three sinks is up to 0.2 ns faster than a full one,
    # and no weaker head makes up for it.
    set done [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $done]
    set index 0
    while {$index < [llength $done]} {
      set points [lindex $done $index]
      set best -1
      if {[llength $points] <= $limit / 2} {
        set best_extent $span
        for {set other 0} {$other < [llength $done]} {incr other} {
          set merged [concat $points [lindex $done $other]]
          if {$other == $index || [llength $merged] > $limit} {
            continue
          }
          set merged_extent [extent $merged]
          if {$merged_extent <= $best_extent} {
            set best $other
            set best_extent $merged_extent
          }
        }
      }
      if {$best < 0} {
        incr index
        continue
      }
      lset done $best [concat [lindex $done $best] $points]
      set done [lreplace $done $index $index]
      if {$best < $index} {
        set index 0
      }
    }
    foreach points $done {
      lappend clusters [list $zone $points]
    }
  }
  return $clusters
}

# Build a branch down to its leaf heads
# Every branch gets the same fanouts level by level, so all leaves sit at
# the same depth, and each buffer stands at the centre of what it drives.
proc build_tree {name parent input_net heads fanouts} {
  global tree_master tree_nets children
  if {[llength $fanouts] == 0} {
    foreach head $heads {
      [lindex $head 0] connect $input_net
      dict lappend children $parent [[lindex $head 0] getInst]
    }
    return
  }
  set index 0
  foreach group [split_evenly $heads [lindex $fanouts 0]] {
    lassign [centre $group] x y
    set inst [add_tree_cell $tree_master ${name}_$index $input_net $x $y]
    dict lappend children $parent $inst
    set net [output_net $inst]
    lappend tree_nets $net
    build_tree ${name}_$index $inst $net $group [lrange $fanouts 1 end]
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
set children {}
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
lappend branches [list ungated "" [output_net $inst] $ungated_sinks $group_gates]
foreach gate $gates {
  set index [expr {[llength $branches] - 1}]
  set inst [add_tree_cell $branch_master clock_lane$index $trunk_net $port_x $band_middle]
  set sinks [gate_sinks $gate]
  lappend branches [list lane$index $gate [output_net $inst] $sinks {}]
  puts "cts: [$gate getName] on clock_lane$index"
}

# Find the opening of an SRAM row nearest to a point along it
# The openings are the gaps between SRAMs and the row's two ends.
proc row_opening {zone x} {
  global srams middle
  set boxes [lsort -integer -index 0 [lmap box $srams {
    if {($zone eq "north") != ([$box yMin] >= $middle)} continue
    list [$box xMin] [$box xMax]
  }]]
  set margin [ord::microns_to_dbu 10]
  set openings [list [expr {[lindex $boxes 0 0] - $margin}] [expr {[lindex $boxes end 1] + $margin}]]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lappend openings [expr {([lindex $boxes $index-1 1] + [lindex $boxes $index 0]) / 2}]
  }
  lindex [lsort -command [list apply {{x a b} {expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}} $x] $openings] 0
}

# Keep the cell at an opening clear of the mouth blockage
set opening_inset [ord::microns_to_dbu 30]

# Make the head of a gate's leaf cluster
# The first cluster keeps the gate itself, and each other one gets a copy that
# shares the gate's enable and test enable. The clock input is returned.
proc gate_head {gate index cluster} {
  global block gate_master
  if {$index == 0} {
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
  return [list $head $input]
}


# Give every leaf cluster its head
# A lane's clusters each get a copy of the lane gate, which drives the
# cluster directly and shares the lane's enable. Ungated clusters get a
# buffer, about 0.08 ns faster than a gate, and the padding below makes up
# the difference.
foreach branch $branches {
  lassign $branch label gate branch_net sinks group
  set clusters [leaf_clusters $sinks $::env(CLOCK_LEAF_SINKS) [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]]
  set heads {}
  set index 0
  foreach entry $clusters {
    lassign $entry zone cluster
    lassign [centre $cluster] x y
    if {$gate eq ""} {
      set head [odb::dbInst_create $block $leaf_master clock_${label}_leaf$index]
      set head_net [odb::dbNet_create $block clock_${label}_leaf${index}_out]
      [$head findITerm X] connect $head_net
      set input [$head findITerm A]
      move_sinks $cluster $head_net
      $head_net setSigType CLOCK
    } else {
      lassign [gate_head $gate $index $cluster] head input
    }
    place_tree_cell $head $x $y
    lappend heads_built $head
    dict lappend heads $zone [list $input $x $y]
    incr index
  }
  set sizes [lmap entry $clusters {llength [lindex $entry 1]}]
  puts "cts: $label: [llength $sinks] sinks in [llength $clusters] leaf clusters of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes]"

  # Add the group gates' clusters to the branch's heads
  foreach group_gate $group {
    set group_sinks [gate_sinks $group_gate]
    set group_clusters [leaf_clusters $group_sinks $::env(CLOCK_LEAF_SINKS) [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]]
    set group_index 0
    foreach entry $group_clusters {
      lassign $entry zone cluster
      lassign [centre $cluster] x y
      lassign [gate_head $group_gate $group_index $cluster] head input
      place_tree_cell $head $x $y
      lappend heads_built $head
      dict lappend heads $zone [list $input $x $y]
      incr group_index
    }
    puts "cts: $label: [$group_gate getName] with [llength $group_sinks] sinks in [llength $group_clusters] leaf clusters"
  }

  # Hang each channel's heads on a subtree of its own
  # Mixed with band heads, a channel head pulls a tree net across the SRAM
  # row and back. The channel subtree keeps the depth, and so the polarity,
  # of the band's, and its first cell stands in the band at the nearest
  # opening of the row, so that only that cell's net crosses the row.
  set branch_inst [[$branch_net getFirstOutput] getInst]
  set fanouts $::env(CLOCK_TREE_FANOUTS)
  dict for {zone zone_heads} $heads {
    if {$zone eq "band"} {
      build_tree clock_$label $branch_inst $branch_net $zone_heads $fanouts
    } else {
      set channel_fanouts [concat 1 [lmap fanout [lrange $fanouts 1 end] {expr {min($fanout, 2)}}]]
      build_tree clock_${label}_$zone $branch_inst $branch_net $zone_heads $channel_fanouts
      set x [row_opening $zone [lindex [centre $zone_heads] 0]]
      set y [expr {$zone eq "north" ? $band_high - $opening_inset : $band_low + $opening_inset}]
      place_tree_cell [$block findInst clock_${label}_${zone}_0] $x $y
    }
    puts "cts: $label: [llength $zone_heads] heads in the $zone"
  }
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

# Pad early branches up to the latest sink
# Each node of the tree, from the branch cells down to the heads, gets the
# delay buffers, and a head also the weaker size, that bring its latest sink
# closest to the latest sink of the whole tree without passing it. Taking a
# node's load off its parent's net only makes the siblings faster, so no
# sink passes it.
proc node_sinks {node} {
  global children node_pins
  if {[dict exists $node_pins $node]} {
    return [dict get $node_pins $node]
  }
  set pins {}
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      lappend pins {*}[node_sinks $child]
    }
  } else {
    set pins [driven_pins $node]
  }
  dict set node_pins $node $pins
  return $pins
}

proc driven_pins {inst} {
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc latest {pins} {
  set arrival 0.0
  foreach pin $pins {
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  return $arrival
}

proc worst_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

proc pad_node {node} {
  global db target changes
  set pins [node_sinks $node]
  set input [clock_input $node]
  set driven [driven_pins $node]
  set sizes {}
  foreach list [list $::env(CLOCK_GATE_SIZES) $::env(CLOCK_LEAF_SIZES)] {
    if {[[$node getMaster] getName] in $list} {
      set sizes [lrange $list 0 [lsearch $list [[$node getMaster] getName]]-1]
    }
  }
  while {1} {
    set arrival [latest $pins]
    set room [expr {$target - $arrival}]
    if {$room < $::env(CLOCK_BALANCE_STEP)} {
      return
    }
    set input_bound [expr {max($::env(CLOCK_LEAF_SLEW), [get_property $input slew_max])}]
    set output_bound [expr {max($::env(CLOCK_LEAF_SLEW), [worst_slew $driven])}]
    set best ""
    set best_shift 0.0

    # Try each delay buffer ahead of the node
    foreach name $::env(CLOCK_DELAY_BUFFERS) {
      set buffer [insert_buffer -buffer_cell $name -load_pins $input \
          -buffer_name clock_delay -net_name clock_delay]
      set shift [expr {[latest $pins] - $arrival}]
      set slew [get_property $input slew_max]
      remove_buffers $buffer
      if {$shift <= $room && $shift > $best_shift && $slew <= $input_bound} {
        set best [list buffer $name]
        set best_shift $shift
      }
    }

    # Try each weaker size of the node
    set master [$node getMaster]
    foreach name $sizes {
      $node swapMaster [$db findMaster $name]
      set shift [expr {[latest $pins] - $arrival}]
      set slew [worst_slew $driven]
      if {$shift <= $room && $shift > $best_shift && $slew <= $output_bound} {
        set best [list size $name]
        set best_shift $shift
      }
    }
    $node swapMaster $master

    if {$best_shift < $::env(CLOCK_BALANCE_STEP)} {
      return
    }
    lassign $best kind name
    if {$kind eq "size"} {
      $node swapMaster [$db findMaster $name]
      set sizes [lrange $sizes 0 [lsearch $sizes $name]-1]
    } else {
      set buffer [insert_buffer -buffer_cell $name -load_pins $input \
          -buffer_name clock_delay -net_name clock_delay]
      [output_net [[ord::get_db_block] findInst [get_full_name $buffer]]] setSigType CLOCK
    }
    dict incr changes $kind
  }
}

set node_pins {}
set roots [lmap branch $branches {[[lindex $branch 2] getFirstOutput] getInst}]
set all_pins [concat {*}[lmap root $roots {node_sinks $root}]]
set target [latest $all_pins]

# Pad towards a given arrival instead
# A drop-in layout keeps the arrival at its port registers, so its branches are
# padded towards that arrival even where later sinks stay later.
if {$::env(CLOCK_PAD_TARGET) ne ""} {
  puts "cts: latest sink at [format %.3f $target] ns, padding towards the set $::env(CLOCK_PAD_TARGET) ns"
  set target $::env(CLOCK_PAD_TARGET)
}
set changes {buffer 0 size 0}
puts "cts: padding [llength $heads_built] heads towards [format %.3f $target] ns"

# Pad one level of the tree at a time, and sweep it again until nothing
# changes, because a buffer that takes a node off its parent's net makes
# the siblings already padded faster again
set level $roots
while {[llength $level] > 0} {
  set passes 0
  while {$passes < $::env(CLOCK_BALANCE_PASSES)} {
    set before $changes
    incr passes
    foreach node $level {
      pad_node $node
    }
    if {$changes eq $before} {
      break
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap pin $all_pins {get_property $pin arrival_max_rise}]]
  puts "cts: [llength $level] nodes in $passes passes, [dict get $changes buffer] delay buffers and [dict get $changes size] weaker heads so far, sinks from [format %.3f $earliest] to [format %.3f [latest $all_pins]] ns"
  set level [concat {*}[lmap node $level {
    if {![dict exists $children $node]} continue
    dict get $children $node
  }]]
}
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
