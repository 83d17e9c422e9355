# SRAM address and mask drivers

set block [ord::get_db_block]
set db [ord::get_db]
set driver_master [$db findMaster $::env(SRAM_DRIVER)]
set predriver_master [$db findMaster $::env(SRAM_PREDRIVER)]
set buffer_master [$db findMaster $::env(SRAM_BUFFER)]
set strong_inverters {sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16}
set reach [ord::microns_to_dbu $::env(SRAM_DRIVER_REACH)]
set clearance [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1.0}]]
set bucket [ord::microns_to_dbu 20]

# Map rows and the cells already in them
set rows {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [$box dy]
}
set occupied {}

proc occupy {x_low x_high y} {
  global occupied bucket
  for {set index [expr {$x_low / $bucket}]} {$index <= $x_high / $bucket} {incr index} {
    dict lappend occupied $y,$index [list $x_low $x_high]
  }
}

proc is_free {x_low x_high y} {
  global occupied bucket
  for {set index [expr {$x_low / $bucket}]} {$index <= $x_high / $bucket} {incr index} {
    if {![dict exists $occupied $y,$index]} {
      continue
    }
    foreach span [dict get $occupied $y,$index] {
      if {$x_low < [lindex $span 1] && [lindex $span 0] < $x_high} {
        return 0
      }
    }
  }
  return 1
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    occupy [$box xMin] [$box xMax] [$box yMin]
  }
}

# Nearest free sites to a point, within reach
proc find_spot {target_x target_y width} {
  global rows reach row_height
  set best {}
  set best_distance [expr {$reach + 1.0}]
  dict for {y segments} $rows {
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    if {$dy >= $best_distance} {
      continue
    }
    foreach segment $segments {
      lassign $segment x_low x_high orient site
      set start [expr {$x_low + int(round(double($target_x - $width / 2 - $x_low) / $site)) * $site}]
      foreach direction {1 -1} {
        for {set x $start} {abs($x - $start) <= $reach} {incr x [expr {$direction * $site}]} {
          if {$x < $x_low || $x + $width > $x_high} {
            continue
          }
          set distance [expr {hypot($x + $width / 2 - $target_x, $dy)}]
          if {$distance >= $best_distance} {
            break
          }
          if {[is_free $x [expr {$x + $width}] $y]} {
            set best [list $x $y $orient]
            set best_distance $distance
            break
          }
        }
      }
    }
  }
  return $best
}

proc place_near {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set spot [find_spot $target_x $target_y $width]
  if {$spot eq ""} {
    error "sram_drivers: no free site within reach for [$inst getName]"
  }
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  occupy $x [expr {$x + $width}] $y
}

# Drive each pin from a strong inverter beside it
set inserted 0
set kept 0
set constant 0
set count 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set macro [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers $term
      }
    }
    set from_port [expr {[llength [$net getBTerms]] > 0}]
    if {(!$from_port && [llength $drivers] == 0)
        || ([llength $drivers] > 0 && [string match *conb* [[[[lindex $drivers 0] getInst] getMaster] getName]])} {
      incr constant
      continue
    }

    # Aim just outside the nearest macro edge
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [list \
      [expr {$pin_x - [$macro xMin]}] west \
      [expr {[$macro xMax] - $pin_x}] east \
      [expr {$pin_y - [$macro yMin]}] south \
      [expr {[$macro yMax] - $pin_y}] north]
    set side [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    set target_x $pin_x
    set target_y $pin_y
    switch $side {
      west { set target_x [expr {[$macro xMin] - $clearance - [$driver_master getWidth] / 2}] }
      east { set target_x [expr {[$macro xMax] + $clearance + [$driver_master getWidth] / 2}] }
      south { set target_y [expr {[$macro yMin] - $clearance - $row_height / 2}] }
      north { set target_y [expr {[$macro yMax] + $clearance + $row_height / 2}] }
    }

    # Keep a strong inverter that drives this pin alone
    set driver [expr {[llength $drivers] ? [[lindex $drivers 0] getInst] : "NULL"}]
    if {[llength $drivers] == 1 && [lsearch $strong_inverters [[$driver getMaster] getName]] >= 0
        && [$net getITermCount] == 2} {
      place_near $driver $target_x $target_y
      set_dont_touch [get_cells [$driver getName]]
      incr kept
      continue
    }

    # Insert a buffer and an inverter pair
    # The buffer gives the pair a sharp edge whatever the slope of the net,
    # because the driver meets the pin's 0.04 ns only from an input under
    # about 0.08 ns. The SRAM view measures slew from 10 to 90%, so the limit
    # is 0.03 ns in the cells' 20 to 80%.
    incr count
    $iterm disconnect
    set chain {}
    foreach role {buffer predriver driver} master [list $buffer_master $predriver_master $driver_master] {
      set stage [odb::dbInst_create $block $master sram_${role}_$count]
      [$stage findITerm A] connect $net
      set net [odb::dbNet_create $block sram_${role}_out_$count]
      [$stage findITerm [expr {$role eq "buffer" ? "X" : "Y"}]] connect $net
      lappend chain $stage
    }
    $iterm connect $net
    set target [list $target_x $target_y]
    foreach stage [lreverse $chain] {
      place_near $stage {*}$target
      set box [$stage getBBox]
      set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach stage $chain {
      set_dont_touch [get_cells [$stage getName]]
      set_dont_touch [get_nets [[[$stage findITerm [expr {[$stage getMaster] eq $buffer_master ? "X" : "Y"}]] getNet] getName]]
    }
    incr inserted
  }
}
puts "sram_drivers: $inserted driver chains inserted, $kept drivers kept, $constant constant pins left alone"
