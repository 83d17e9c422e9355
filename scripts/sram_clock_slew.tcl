# SRAM clock pin slew

set corner $::env(SRAM_CLOCK_CORNER)
set pvt $::env([string toupper $corner]_PVT)
set limit_ps $::env(SRAM_CLOCK_LIMIT_PS)
set failures {}

# Read the corner's views, the layout and its parasitics
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SRAM_CLOCK_DB)
if {![file exists $::env(SRAM_CLOCK_SPEF)]} {
  puts "sram_clock_slew: no parasitics $::env(SRAM_CLOCK_SPEF)"
  puts "SRAM CLOCK SLEW FAIL"
  error "sram_clock_slew: no parasitics"
}
read_spef $::env(SRAM_CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts "sram_clock_slew: $::env(SRAM_CLOCK_DB) at $pvt with $::env(SRAM_CLOCK_SPEF)"

# Sum a net's routed wire by layer
proc wire_lengths {net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        set layer [[$decoder getLayer] getName]
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $step / double($units)}]
      }
      set previous $point
    }
  }
  return $lengths
}

# Read the arrivals of an earlier layout, to give each pin's change
# The pins listed as held must not come later than there.
set held [expr {[info exists ::env(SRAM_CLOCK_HELD_PINS)] ? $::env(SRAM_CLOCK_HELD_PINS) : ""}]
set reference {}
if {[info exists ::env(SRAM_CLOCK_REFERENCE)] && $::env(SRAM_CLOCK_REFERENCE) ne ""} {
  set file [open $::env(SRAM_CLOCK_REFERENCE)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    dict set reference [lindex $fields 0] [lindex $fields 9]
  }
  close $file
  if {[dict size $reference] != 20} {
    puts "sram_clock_slew: $::env(SRAM_CLOCK_REFERENCE) holds [dict size $reference] pins, not 20"
    puts "SRAM CLOCK SLEW FAIL"
    error "sram_clock_slew: bad reference"
  }
}

# Measure each SRAM clock pin
# A pin's slew is given in its own view's thresholds (10% to 90% for the
# SRAM), and the driver's in the cell library's (20% to 80%).
set report [open $::env(SRAM_CLOCK_REPORT) w]
puts $report "pin,driver,driver_cell,loads,wire_um,layers,slew_rise_ps,slew_fall_ps,driver_slew_ps,arrival_rise_ns,arrival_fall_ns"
set count 0
set worst 0.0
set changes {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term {clk0 clk1} {
    set name "[$inst getName]/$term"
    incr count
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "$name is on no net"
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      lappend failures "$name has no driver"
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set pin [get_pins $name]
    set slew_rise [expr {1000 * [get_property $pin slew_max_rise]}]
    set slew_fall [expr {1000 * [get_property $pin slew_max_fall]}]
    set driver_slew [expr {1000 * max([get_property $driver_pin slew_max_rise], [get_property $driver_pin slew_max_fall])}]
    set arrival_rise [get_property $pin arrival_max_rise]
    set arrival_fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $arrival_rise] || abs($arrival_rise) > 1e6} {
      lappend failures "$name has no clock arrival"
      continue
    }
    set lengths [wire_lengths $net]
    set total 0.0
    set layers {}
    dict for {layer length} $lengths {
      set total [expr {$total + $length}]
      lappend layers [format "%s %.0f" $layer $length]
    }
    set slew [expr {max($slew_rise, $slew_fall)}]
    set worst [expr {max($worst, $slew)}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    puts $report [format "%s,%s,%s,%d,%.1f,%s,%.1f,%.1f,%.1f,%.4f,%.4f" $name [[$driver getInst] getName] \
      [[[$driver getInst] getMaster] getName] $loads $total [join $layers " "] $slew_rise $slew_fall $driver_slew \
      $arrival_rise $arrival_fall]
    set verdict ""
    if {[dict size $reference] > 0} {
      if {![dict exists $reference $name]} {
        lappend failures "$name is not in the reference"
        continue
      }
      set change [expr {1000 * ($arrival_rise - [dict get $reference $name])}]
      lappend changes $change
      append verdict [format ", %+.1f ps against the reference" $change]
      if {$name in $held && $change > 0} {
        append verdict ", later"
        lappend failures [format "%s comes %.1f ps later than in the reference" $name $change]
      }
    }
    if {$limit_ps ne "" && $slew > $limit_ps} {
      append verdict " over $limit_ps ps"
      lappend failures [format "%s has %.1f ps" $name $slew]
    }
    puts [format "sram_clock_slew: %-32s %6.1f ps rise %6.1f ps fall, arrival %.4f ns, %d loads, %.0f um of wire, driver %s%s" \
      $name $slew_rise $slew_fall $arrival_rise $loads $total [[$driver getInst] getName] $verdict]
  }
}
close $report

# Judge
if {$count != 20} {
  lappend failures "found $count SRAM clock pins, not 20"
}
puts [format "sram_clock_slew: worst %.1f ps over %d pins at %s" $worst $count $pvt]
if {[llength $changes] > 0} {
  set later [llength [lmap change $changes { if {$change <= 0} continue; set change }]]
  puts [format "sram_clock_slew: arrivals %+.1f to %+.1f ps against the reference, %d pins later" \
    [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes] $later]
}
foreach failure $failures {
  puts "sram_clock_slew: fail: $failure"
}
if {[llength $failures] > 0} {
  puts "SRAM CLOCK SLEW FAIL"
  error "sram_clock_slew: [llength $failures] failures"
}
if {$limit_ps eq ""} {
  puts "SRAM CLOCK SLEW MEASURED"
} else {
  puts "SRAM CLOCK SLEW PASS"
}
