# SRAM clock drivers on the routed layout

set ::clock_tree_built 1
source flow/corners.tcl
source flow/incremental_eco.tcl
source flow/cut_resistances.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc microns {value} {
  global units
  return [format %.1f [expr {$value / double($units)}]]
}

# Extract the slow corner and time it
# The cut resistances are set to the kit's values for the extraction only, as
# in the timing ECO stage.
proc extract_slow {label} {
  global tech
  set saved {}
  dict for {name ohms} [tech_cut_resistances] {
    set layer [$tech findLayer $name]
    dict set saved $name [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(SLOW_RC_RULES)
  write_spef $::env(STAGE_OUT).$label.spef
  dict for {name ohms} $saved {
    [$tech findLayer $name] setResistance $ohms
  }
  read_spef -corner slow $::env(STAGE_OUT).$label.spef
  file delete $::env(STAGE_OUT).$label.spef
}

# Arrival and slew of a pin's rising clock edge at the slow corner
# Only the slow corner has parasitics in this session, so its edge is the
# latest and slowest of the two.
proc slow_edge {name} {
  set pin [get_pins $name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# Take out the fill, so that the new cells find free sites
remove_fillers
set start_cells [$block getInsts]
puts "sram_clock_eco: [llength $start_cells] cells after removing the fill"

# Record each listed pin's clock edge and the tree's clock arrivals
extract_slow before
set before {}
foreach pin_name $::env(SRAM_CLOCK_PINS) {
  dict set before $pin_name [slow_edge $pin_name]
  lassign [dict get $before $pin_name] arrival slew
  puts [format "sram_clock_eco: %s at ss before: arrival %.4f ns, slew %.1f ps" $pin_name $arrival [expr {1000 * $slew}]]
}

# Arrival of a register's clock pin
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
set register_before {}
foreach pin_name $::env(SRAM_CLOCK_OFFLOAD_PINS) {
  lassign [split $pin_name /] sram_name term_name
  set net [[[$block findInst $sram_name] findITerm $term_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set register_before $iterm [pin_arrival $iterm]
    }
  }
}

# Earliest clock edge over the core clock's sinks
# Registers without a clock edge, such as tied spares, are left out.
proc earliest_sink {} {
  set arrivals {}
  foreach sink [all_registers -clock_pins -clock [get_clocks $::env(CLOCK_PORT)]] {
    set arrival [get_property $sink arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [lindex [lsort -real $arrivals] 0]
}

# The earliest sink sets the timing model's shortest clock tree path
set earliest [earliest_sink]
puts [format "sram_clock_eco: earliest sink at ss %.4f ns" $earliest]

# Start the incremental route ahead of the edits, so that it sees them
global_route -start_incremental

# Registers by distance from a cell, farthest last
proc by_distance {cell iterms} {
  lassign [$cell getLocation] x y
  set sorted {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] register_x register_y
    lappend sorted [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $iterm]
  }
  return [lmap entry [lsort -integer -index 0 $sorted] { lindex $entry 1 }]
}

# Centre of the cells on some pins
proc centre {iterms} {
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Give each listed SRAM clock pin a copy of the cell that drives it
# The copy has the driver's master and inputs, so a lane gate's leaf stays a
# clone of that gate, with the same clock, enable and test enable. It drives
# the SRAM pin from the free sites just outside the SRAM's edge at the pin,
# and the old driver keeps its registers.
set new_cells {}
set offloaded {}
set changed {}
set marked {}
foreach pin_name $::env(SRAM_CLOCK_PINS) {
  lassign [split $pin_name /] sram_name term_name
  set sram [$block findInst $sram_name]
  if {$sram eq "NULL" || ![[$sram getMaster] isBlock]} {
    error "sram_clock_eco: no SRAM $sram_name"
  }
  set pin [$sram findITerm $term_name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "sram_clock_eco: $pin_name is on no net"
  }
  set old_net [$pin getNet]
  set driver ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "sram_clock_eco: [$old_net getName] has no driver"
  }
  set registers [lmap iterm [$old_net getITerms] { if {[$iterm isOutputSignal] || $iterm eq $pin} continue; set iterm }]
  if {[llength $registers] == 0} {
    error "sram_clock_eco: [$driver getName] drives $pin_name alone already"
  }

  # Create the copy and its output net
  # A copy that takes registers instead of the pin is named for the relief.
  set base [regsub {\.memory$} $sram_name {}]
  set role [expr {$pin_name in $::env(SRAM_CLOCK_OFFLOAD_PINS) ? "relief" : "driver"}]
  set copy_name "$base.${term_name}_$role"
  set net_name "$base.${term_name}_${role}_clock"
  if {[$block findInst $copy_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    error "sram_clock_eco: $copy_name or $net_name exists already"
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  set new_net [odb::dbNet_create $block $net_name]
  $new_net setSigType [$old_net getSigType]

  # Clear the not-to-touch marks of what changes
  # The mark stops the database from connecting a cell or net, so it is
  # cleared here and set again after the edits.
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
  }
  foreach object [list $sram $old_net {*}[dict values $inputs] {*}[lmap iterm $registers { $iterm getInst }]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      dict set marked $object 1
    }
  }

  # Connect the copy
  dict for {term net} $inputs {
    [$copy findITerm $term] connect $net
    dict set changed [$net getName] 1
  }
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  dict set changed [$old_net getName] 1
  dict set changed $net_name 1

  # Offload a driver whose SRAM pin would come too early on a copy
  # Its registers farthest from it move to the copy instead, one to start
  # with, and the copy stands at their centre.
  if {$pin_name in $::env(SRAM_CLOCK_OFFLOAD_PINS)} {
    set far [lrange [by_distance $driver $registers] end end]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    lassign [centre $far] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set offloaded $pin_name [list $copy $driver $old_net $new_net $registers $far]
    continue
  }
  $pin disconnect
  $pin connect $new_net

  # Put the copy outside the SRAM's edge at the pin
  # The legalizer then takes the nearest free sites.
  set pin_box [$pin getBBox]
  set sram_box [$sram getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  if {$pin_y - [$sram_box yMin] < [$sram_box yMax] - $pin_y} {
    set y [expr {[$sram_box yMin] - 2 * $height}]
  } else {
    set y [expr {[$sram_box yMax] + $height}]
  }
  $copy setLocation [expr {$pin_x - $width / 2}] $y
  $copy setPlacementStatus PLACED
  dict set new_cells $pin_name [list $copy $driver $old_net $new_net $registers $pin_x $pin_y]
}
puts "sram_clock_eco: [expr {[dict size $new_cells] + [dict size $offloaded]}] drivers added, [dict size $changed] nets changed"

# Tie the supplies of the new cells, place them and route their nets
global_connect
legalize_new_cells $start_cells
set violations [reroute_changed_nets [dict keys $changed]]

# Balance each offloaded driver
# The SRAM pin stays on its driver, whose edge comes earlier as registers
# leave it. While the pin's slew at ss is over the limit, the copy takes the
# next farthest register. While the moved registers come earlier or later than
# before by more than the tolerance, the copy is fed from another net of the
# core clock's tree within the reach, one on the clock input of a clock gate
# or of a leaf buffer of the ungated branch, so that it carries the clock's
# own edge.
proc clock_feeds {copy} {
  global block
  lassign [$copy getLocation] x y
  set reach [expr {$::env(SRAM_CLOCK_FEED_REACH) * [$block getDbUnitsPerMicron]}]
  set feeds {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > $reach || $inst eq $copy} continue
    if {[[$inst getMaster] getName] in $::env(CLOCK_GATE_SIZES)} {
      set input [$inst findITerm CLK]
    } elseif {[string match clock_ungated_leaf* [$inst getName]]} {
      set input [$inst findITerm A]
    } else {
      continue
    }
    set net [$input getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    if {[lmap clock [get_property $pin clocks] { get_full_name $clock }] ne [list $::env(CLOCK_PORT)]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $feeds $net] || $arrival < [dict get $feeds $net]} {
      dict set feeds $net $arrival
    }
  }
  return $feeds
}

set tolerance $::env(SRAM_CLOCK_OFFLOAD_TOLERANCE)
for {set round 1} {[dict size $offloaded] > 0} {incr round} {
  if {$round > $::env(SRAM_CLOCK_ROUNDS)} {
    error "sram_clock_eco: offloaded drivers still unbalanced after $::env(SRAM_CLOCK_ROUNDS) rounds"
  }
  extract_slow offload$round
  set moves {}
  dict for {pin_name entry} $offloaded {
    lassign $entry copy driver old_net new_net registers
    lassign [slow_edge $pin_name] arrival slew
    set moved [lmap iterm $registers { if {[$iterm getNet] ne $new_net} continue; set iterm }]
    set changes [lsort -real [lmap iterm $moved { expr {[pin_arrival $iterm] - [dict get $register_before $iterm]} }]]
    set input [$copy findITerm [expr {[$copy findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    puts [format "sram_clock_eco: round %d: %s at %.1f ps of slew on %s; %d registers on %s, %+.1f to %+.1f ps, fed from %s" \
      $round $pin_name [expr {1000 * $slew}] [$driver getName] [llength $moved] [$copy getName] [expr {1000 * [lindex $changes 0]}] \
      [expr {1000 * [lindex $changes end]}] [[$input getNet] getName]]
    if {$slew > $::env(SRAM_CLOCK_SLOW_SLEW)} {
      set next [lindex [by_distance $driver [lmap iterm $registers { if {$iterm in $moved} continue; set iterm }]] end]
      if {$next eq "" || [llength $moved] + 1 >= [llength $registers]} {
        error "sram_clock_eco: $pin_name keeps its slew with every register moved"
      }
      dict lappend moves $pin_name [list register $next $new_net]
    } elseif {[lindex $changes 0] < -$tolerance || [lindex $changes end] > $tolerance} {
      set middle [expr {([lindex $changes 0] + [lindex $changes end]) / 2}]
      set now [get_property [get_pins [$copy getName]/[[$input getMTerm] getName]] arrival_max_rise]
      set best ""
      dict for {net feed_arrival} [clock_feeds $copy] {
        set expected [expr {$middle + $feed_arrival - $now}]
        if {$best eq "" || abs($expected) < abs($best_expected)} {
          set best $net
          set best_expected $expected
        }
      }
      if {$best eq "" || $best eq [$input getNet] || abs($best_expected) > $tolerance} {
        error "sram_clock_eco: no tree net within reach brings the registers on [$copy getName] back"
      }
      dict lappend moves $pin_name [list feed $input $best]
    }
  }
  if {[dict size $moves] == 0} break
  global_route -start_incremental
  set rerouted {}
  dict for {pin_name actions} $moves {
    foreach action $actions {
      lassign $action kind iterm net
      set old [$iterm getNet]
      foreach object [list [$iterm getInst] $old $net] {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
          dict set marked $object 1
        }
      }
      $iterm disconnect
      $iterm connect $net
      foreach name [list [$old getName] [$net getName]] {
        dict set rerouted $name 1
        dict set changed $name 1
      }
    }
  }
  set violations [reroute_changed_nets [dict keys $rerouted]]
}

# Earliest clock edge over a net's loads
proc earliest_load {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return [lindex [lsort -real $arrivals] 0]
}

# Report each pin against the start layout
# An unloaded copy clocks its SRAM about 100 to 150 ps before the old driver
# did, because the tree was balanced with that driver's heavy load. An edge
# later than the start layout's would cut into the read data's time, so it
# stops the stage.
extract_slow after
set late {}
dict for {pin_name entry} $new_cells {
  lassign $entry copy driver old_net new_net registers pin_x pin_y
  lassign [dict get $before $pin_name] old_arrival old_slew
  lassign [slow_edge $pin_name] arrival slew
  lassign [$copy getLocation] x y
  puts [format "sram_clock_eco: %s by %s at (%s, %s), %s um from the pin: arrival %+.1f ps, slew %.1f to %.1f ps at ss;\
    %s keeps %d registers, earliest edge %.4f ns" $pin_name [$copy getName] [microns $x] [microns $y] \
    [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] [expr {1000 * ($arrival - $old_arrival)}] [expr {1000 * $old_slew}] \
    [expr {1000 * $slew}] [$driver getName] [llength $registers] [earliest_load $old_net]]
  if {$arrival > $old_arrival} {
    lappend late $pin_name
  }
}
dict for {pin_name entry} $offloaded {
  lassign $entry copy driver old_net new_net registers
  lassign [dict get $before $pin_name] old_arrival old_slew
  lassign [slow_edge $pin_name] arrival slew
  set moved [lmap iterm $registers { if {[$iterm getNet] ne $new_net} continue; set iterm }]
  set changes [lsort -real [lmap iterm $moved { expr {[pin_arrival $iterm] - [dict get $register_before $iterm]} }]]
  set input [$copy findITerm [expr {[$copy findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  puts [format "sram_clock_eco: %s stays on %s: arrival %+.1f ps, slew %.1f to %.1f ps at ss; %d registers on %s,\
    fed from %s, %+.1f to %+.1f ps" $pin_name [$driver getName] [expr {1000 * ($arrival - $old_arrival)}] [expr {1000 * $old_slew}] \
    [expr {1000 * $slew}] [llength $moved] [$copy getName] [[$input getNet] getName] [expr {1000 * [lindex $changes 0]}] \
    [expr {1000 * [lindex $changes end]}]]
  if {$arrival > $old_arrival} {
    lappend late $pin_name
  }
}
set earliest_after [earliest_sink]
puts [format "sram_clock_eco: earliest sink at ss %.4f ns, %+.1f ps against the start layout" $earliest_after \
  [expr {1000 * ($earliest_after - $earliest)}]]

# Keep every cell from optimization
# The timing ECO stage then repairs with new buffers only, so that no cell of
# release 1.6 is resized or moved.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" || [[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}
foreach object [dict keys $marked] {
  $object setDoNotTouch 1
}

# List the changes for the frozen table and the masks
set changes [open $::env(STAGE_OUT).changes w]
dict for {pin_name entry} $new_cells {
  lassign $entry copy driver old_net new_net
  puts $changes "added [$copy getName] [[$copy getMaster] getName] copy of [$driver getName] for $pin_name"
}
dict for {pin_name entry} $offloaded {
  lassign $entry copy driver old_net new_net
  puts $changes "added [$copy getName] [[$copy getMaster] getName] copy of [$driver getName], which keeps $pin_name"
  foreach iterm [$new_net getITerms] {
    if {[$iterm isInputSignal]} {
      puts $changes "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old_net getName] to [$new_net getName]"
    }
  }
}
foreach name [lsort [dict keys $changed]] {
  puts $changes "net $name"
}
close $changes

puts "figure cells_added [expr {[dict size $new_cells] + [dict size $offloaded]}]"
if {$violations > 0} {
  error "sram_clock_eco: the router left $violations violations"
}
if {[llength $late] > 0} {
  error "sram_clock_eco: $late come later than before"
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
