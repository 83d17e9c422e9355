# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set ring_chain $core_chains

# Trace a clock net back to its port
set clock_cache {}
proc clock_source {net} {
  global clock_cache
  if {[dict exists $clock_cache $net]} {
    return [dict get $clock_cache $net]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|sdlclkp|dlclkp)_} [[$inst getMaster] getName] -> kind]} {
      set input [expr {[string match *lclkp $kind] ? "CLK" : "A"}]
      set upstream [[$inst findITerm $input] getNet]
      if {$upstream ne "NULL"} {
        set source [clock_source $upstream]
      }
    }
  }
  dict set clock_cache $net $source
  return $source
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the flops by clock domain
# Every flop must reach clk or ring_clk through buffers, inverters or clock
# gates on a rising edge, so that no chain crosses domains.
set domains {clk {} ring_clk {}}
set domain_of {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "scan_stitch: [$inst getName] has no rising-edge clock pin"
  }
  set net [$clock_pin getNet]
  set domain [expr {$net eq "NULL" ? "" : [clock_source $net]}]
  if {![dict exists $domains $domain]} {
    error "scan_stitch: [$inst getName] is clocked from '$domain'"
  }
  dict lappend domains $domain [list $inst {*}[centre $inst]]
  dict set domain_of $inst $domain
}
puts "scan_stitch: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains ring_clk]] on ring_clk"

# Find first synchronizer stages
# A flop whose D comes straight from the other domain, from a port or from
# a constant is a synchronizer's first stage, and no chain may end on one.
proc is_first_stage {inst} {
  global domain_of
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match *conb* [[$driver getMaster] getName]]} {
      return 1
    }
    if {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne [dict get $domain_of $inst]} {
      return 1
    }
    return 0
  }
  return 1
}

# Order a set of flops as a serpentine of bands
proc serpentine {items band upward} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $item]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Order a strip up its west half and down its east half, so both ends lie south
proc order_strip {items} {
  set count [llength $items]
  if {$count < 2} {
    return $items
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1)
                  * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set band [expr {max(int(sqrt(3.0 * $area / $count)), [ord::microns_to_dbu 5])}]
  set by_x [lsort -integer -index 1 $items]
  set half [expr {$count / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1] \
                 [serpentine [lrange $by_x $half end] $band 0]]
}

# Split the core flops into strips from west to east
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [order_strip [lrange $core_flops $first $last]]
}
dict set chains $ring_chain [order_strip [dict get $domains ring_clk]]

# Keep synchronizer first stages off the chain ends
dict for {chain members} $chains {
  set flops [lmap item $members {lindex $item 0}]
  if {[llength $flops] == 0} {
    error "scan_stitch: chain $chain is empty"
  }
  if {[is_first_stage [lindex $flops end]]} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $flops $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $flops $index]
    set flops [linsert [lreplace $flops $index $index] end $tail]
  }
  dict set chains $chain $flops
}

proc output_net {flop name} {
  global block
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Remove logic that drove only a scan output
proc prune_cone {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set busy 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set busy 1
      } else {
        lappend inputs $other
      }
    }
    if {!$busy} {
      puts "scan_stitch: removing [$inst getName] ([[$inst getMaster] getName]), which drove only a scan output"
      odb::dbInst_destroy $inst
      foreach input $inputs {
        prune_cone $input
      }
    }
  }
}

# Stitch each chain from scan_in to scan_out
dict for {chain flops} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: ports of chain $chain are missing"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set index 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [output_net $flop scan_chain_${chain}_$index]
    incr index
  }

  # Free scan_out from its tie
  set tie_net [$out_port getNet]
  $out_port disconnect
  if {$tie_net ne "NULL"} {
    prune_cone $tie_net
  }
  $out_port connect $net
  puts "scan_stitch: chain $chain has [llength $flops] flops"
}

# Split sinks into groups of nearby pins
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

# Buffer scan_en as a tree
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
set buffers 0
set level 0
while {1} {
  set sinks {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  if {[llength $sinks] <= $fanout} {
    break
  }
  incr level
  foreach group [split_sinks $sinks $fanout] {
    incr buffers
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$buffers]
    set net [odb::dbNet_create $block scan_enable_$buffers]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
set scan_sinks 0
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    incr scan_sinks
  }
}
puts "scan_stitch: added $buffers scan_en buffers in $level levels, scan_en now drives $scan_sinks pins"
