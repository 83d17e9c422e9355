# Placed design checks

source flow/load.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set failures {}

# Fail on any constraint that matches nothing
# An SDC query without -quiet that matches nothing would only warn, so each
# query is wrapped for the length of this check and every pattern in it is
# looked up on its own.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[lsearch -exact $args -quiet] >= 0 || [lsearch -exact $args -of_objects] >= 0} {
      return $found
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [::checked_COMMAND -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return $found
  }]
}

# Read the mode and look for unconstrained endpoints
set sdc $::env(MODE_SDC)
set ::unmatched {}
puts "place_checks: reading $sdc"
read_sdc $sdc
foreach query $::unmatched {
  lappend failures "$sdc: constraint matches nothing: $query"
}
if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend failures "$sdc: unconstrained endpoints, unclocked registers, loops or clock conflicts (see the warnings above)"
}

# Check every macro is legal
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "place_checks: [llength $macros] macros checked"

# Check every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}

# Check both grids reach every placed cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# Report
foreach failure $failures {
  puts "place_checks: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "place_checks: [llength $failures] failures"
}
puts "place_checks: PASS"
