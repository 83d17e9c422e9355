# Metal-only fix on the spare cells

set ::clock_tree_built 1
source flow/corners.tcl
source flow/incremental_eco.tcl
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Start the incremental route ahead of the edits, so that it sees them
global_route -start_incremental

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $name"
  }
  return $inst
}

proc find_pin {instance pin} {
  set iterm [[find_instance $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $instance has no pin $pin"
  }
  return $iterm
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# Check that each spare is of its type and still free
# Every signal input must be on a tie net and every output open.
set spares {}
proc fix_spare {name master} {
  global spares
  set inst [find_instance $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "metal_eco: $name is a [[$inst getMaster] getName], not a $master"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [driver_master $net] ne "sky130_fd_sc_hd__conb_1")} {
      error "metal_eco: $name/[[$iterm getMTerm] getName] is not tied, so the spare is not free"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      error "metal_eco: $name/[[$iterm getMTerm] getName] is not open, so the spare is not free"
    }
  }
  lappend spares $inst
}

# Find every net before any pin moves
# A pin reference means the net on that pin in the start layout.
set nets {}
set new_nets {}
proc net_of {kind args} {
  global nets new_nets block
  set key [list $kind {*}$args]
  if {[dict exists $nets $key]} {
    return [dict get $nets $key]
  }
  if {$kind eq "pin"} {
    set net [[find_pin {*}$args] getNet]
    if {$net eq "NULL"} {
      error "metal_eco: [join $args /] is on no net"
    }
  } else {
    set name [lindex $args 0]
    if {[$block findNet $name] ne "NULL"} {
      error "metal_eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
  }
  dict set nets $key $net
  return $net
}

set connections {}
proc fix_pin {name pin kind args} {
  global connections
  if {$kind eq "tie"} {
    return
  }
  lappend connections [find_pin $name $pin] [net_of $kind {*}$args]
}
proc fix_move {name pin kind args} {
  global connections
  set iterm [find_pin $name $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "metal_eco: $name/$pin is on no net"
  }
  lappend connections $iterm [net_of $kind {*}$args]
}
source $::env(METAL_FIX)
puts "metal_eco: [llength $spares] spares free and of their types, [expr {[llength $connections] / 2}] pins to connect, [llength $new_nets] new nets"

# Connect the pins
# The not-to-touch mark stops the database from connecting a cell or net, so
# it is cleared on each cell and old net that changes, and set again after.
set marked {}
set changed {}
foreach {iterm net} $connections {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      dict set marked $object 1
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed [$old getName] 1
  }
  $iterm connect $net
  dict set changed [$net getName] 1
}
foreach object [concat [dict keys $marked] $spares $new_nets] {
  $object setDoNotTouch 1
}
puts "metal_eco: [dict size $changed] nets changed, [dict size $marked] marks cleared and set again"

# List the changed nets for the frozen table of the sign-off configuration
set changes [open $::env(STAGE_OUT).changes w]
foreach name [lsort [dict keys $changed]] {
  puts $changes $name
}
close $changes

# Route the changed nets, with every other wire left in place
reroute_changed_nets [dict keys $changed] 0

# Check that no cell was added or removed
set cells_after [llength [$block getInsts]]
puts "figure cells_added [expr {$cells_after - $cells_before}]"
if {$cells_after != $cells_before} {
  error "metal_eco: the cell count changed from $cells_before to $cells_after"
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
