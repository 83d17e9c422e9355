# Instance roles for the power breakdown

foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# Read the routed layout
# The router writes a newer database schema than the timing tool reads, so a
# DEF of the same layout is read with its LEFs when one is given.
if {[file extension $::env(BREAKDOWN_LAYOUT)] eq ".def"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(BREAKDOWN_LAYOUT)
} else {
  read_db $::env(BREAKDOWN_LAYOUT)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set roles_file $::env(BREAKDOWN_ROLES)
puts "power_breakdown: [llength [$block getInsts]] instances in $::env(BREAKDOWN_LAYOUT)"

proc plain {name} {
  string map {\\ {}} $name
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc lib_cell {inst} {
  global lib_cells
  set master [[$inst getMaster] getName]
  if {![dict exists $lib_cells $master]} {
    set cell [get_lib_cells -quiet */$master]
    dict set lib_cells $master [expr {[llength $cell] ? [lindex $cell 0] : "NULL"}]
  }
  dict get $lib_cells $master
}
set lib_cells {}

# Follow an enable back over buffers to the pin or port that sets it
# The router buffers the enable of a gate's clones, so the clones of one gate
# share its source rather than its net.
proc enable_source {net} {
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [plain [get_full_name $net]]
    }
    set inst [[lindex $driver 0] instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return [plain [get_full_name [lindex $driver 0]]]
    }
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
}

proc carries_clock {pin} {
  expr {[llength [get_property $pin clocks]] > 0}
}

# Collect the registers and SRAMs as the timer sees them
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [plain [get_full_name $pin]] 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain [$inst getName]] 1
  }
}
puts "power_breakdown: [dict size $register_clock_pins] register clock pins, [dict size $macros] SRAMs"

# Trace each clock from its port
# A load is followed through when the timer propagates the clock to one of
# its outputs, which covers buffers, inverters and clock gates alike.
set clock_cells {}
set sinks {}
set other_loads {}
foreach port_name {clk ring_clk} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "power_breakdown: no net on port $port_name"
  }
  set queue [list [list [get_nets [[$port getNet] getName]] "" 0 "" ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parent depth gating driver
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set inst [$load instance]
      set name [plain [get_full_name $inst]]
      set pin_name [plain [get_full_name $load]]
      if {[dict exists $clock_cells $name]} continue
      if {![carries_clock $load]} {
        lappend other_loads $pin_name
        continue
      }
      if {[dict exists $macros $name]} {
        dict lappend sinks $name [list [get_property $load lib_pin_name] $port_name $gating $driver]
        continue
      }
      if {[dict exists $register_clock_pins $pin_name]} {
        dict set sinks $name [list [list [get_property $load lib_pin_name] $port_name $gating $driver]]
        continue
      }
      set clocked_outputs {}
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[carries_clock $output]} {
          lappend clocked_outputs $output
        }
      }
      if {[llength $clocked_outputs] == 0} {
        lappend other_loads $pin_name
        continue
      }
      set cell [$inst liberty_cell]
      set cell_gating $gating
      if {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      } else {
        set kind gate
        set enable {}
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
          if {$input ne $load} {
            lappend enable [enable_source [get_nets -of_objects $input]]
          }
        }
        set cell_gating [join [lsort $enable] ,]
      }
      dict set clock_cells $name [dict create kind $kind domain $port_name parent $parent \
          depth [expr {$depth + 1}] gating $cell_gating loads {} sink_loads 0]
      if {$parent ne ""} {
        dict set clock_cells $parent loads [concat [dict get $clock_cells $parent loads] [list $name]]
      }
      foreach output $clocked_outputs {
        lappend queue [list [get_nets -of_objects $output] $name [expr {$depth + 1}] $cell_gating $name]
      }
    }
  }
}
dict for {name entries} $sinks {
  foreach entry $entries {
    set driver [lindex $entry 3]
    if {$driver ne ""} {
      dict set clock_cells $driver sink_loads [expr {[dict get $clock_cells $driver sink_loads] + 1}]
    }
  }
}
puts "power_breakdown: [dict size $clock_cells] clock cells, [dict size $sinks] clocked sinks, [llength $other_loads] other clock loads"
foreach pin [lrange $other_loads 0 9] {
  puts "power_breakdown: clock reaches the non-clock pin $pin"
}

# Count the gates on each enable
set enables {}
dict for {name cell} $clock_cells {
  if {[dict get $cell kind] eq "gate"} {
    dict incr enables [dict get $cell gating]
  }
}

# Place each clock cell in its level
# The trunk runs from the port down to the first cell that feeds more than
# one clock cell, that cell included. Below it a buffer that feeds one clock
# cell alone is a delay pad, and a buffer or inverter that drives sinks is a
# leaf. Cells come in the order traced, so a parent is placed before its loads.
set roles {}
set trunk {}
dict for {name cell} $clock_cells {
  set parent [dict get $cell parent]
  set kind [dict get $cell kind]
  set fanout [expr {[llength [dict get $cell loads]] + [dict get $cell sink_loads]}]
  set on_trunk [expr {$kind ne "gate" && ($parent eq "" || [dict get $trunk $parent])}]
  dict set trunk $name [expr {$on_trunk && $fanout == 1}]
  if {$kind eq "gate"} {
    set role [expr {[dict get $enables [dict get $cell gating]] > 1 ? "gate_clone" : "clock_gate"}]
  } elseif {$on_trunk} {
    set role clock_trunk
  } elseif {[dict get $cell sink_loads] > 0} {
    set role clock_leaf
  } elseif {$kind eq "buffer" && $fanout == 1} {
    set role clock_pad
  } else {
    set role clock_branch
  }
  dict set roles $name [list $role [dict get $cell domain] [dict get $cell gating] [dict get $cell depth]]
}

# Mark the SRAM address and mask drivers
# Each pin is walked back over inverters that drive it alone, and at most one
# buffer ahead of them, which is the driver chain that the placement adds.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set drivers {}
dict for {name value} $macros {
  foreach iterm [[dict get $instances $name] getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [loads_of $net]] == 1} {
      set source ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set source [$candidate getInst]
        }
      }
      if {$source eq "" || [dict exists $drivers [plain [$source getName]]]} break
      set cell [lib_cell $source]
      if {$cell eq "NULL" || !([$cell is_inverter] || [$cell is_buffer])} break
      dict set drivers [plain [$source getName]] $name
      if {[$cell is_buffer]} break
      set net "NULL"
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
}
puts "power_breakdown: [dict size $drivers] SRAM address and mask drivers"

# Give every other instance its role
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [plain [get_full_name $cell]] 1
}
dict for {name inst} $instances {
  if {[dict exists $roles $name]} continue
  if {[dict exists $macros $name]} {
    set pins [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}]
    set domains [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set gating [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    dict set roles $name [list sram [join $domains ,] [join $gating ,] [join [lmap pin $pins {lindex $pin 3}] ,]]
  } elseif {[dict exists $registers $name]} {
    if {[dict exists $sinks $name]} {
      lassign [lindex [dict get $sinks $name] 0] pin domain gating driver
      dict set roles $name [list register $domain $gating $driver]
    } else {
      dict set roles $name [list register_unclocked "" "" ""]
    }
  } elseif {[dict exists $drivers $name]} {
    dict set roles $name [list sram_driver "" "" [dict get $drivers $name]]
  } elseif {[llength [output_iterms $inst]] == 0} {
    dict set roles $name [list physical "" "" ""]
  } else {
    set cell [lib_cell $inst]
    set role [expr {$cell ne "NULL" && [$cell is_buffer] ? "data_buffer" : "logic"}]
    dict set roles $name [list $role "" "" ""]
  }
}

# Find the first register in each cell's fanout
# The search runs backwards from every register, SRAM and output port at
# once, one cell stage at a time, so each cell takes the endpoint nearest in
# its fanout. Ties go to the endpoint first in name order.
set frontier {}
foreach name [lsort [dict keys $roles]] {
  if {[lindex [dict get $roles $name] 0] ni {register register_unclocked sram}} continue
  foreach iterm [[dict get $instances $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $register_clock_pins $name/$pin] || [regexp {^clk[01]$} $pin]} continue
    lappend frontier [list [$iterm getNet] $name]
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL"} {
    lappend frontier [list [$port getNet] port:[$port getName]]
  }
}
set reach {}
set seen_nets {}
set stage 0
while {[llength $frontier] > 0} {
  incr stage
  set next {}
  foreach entry $frontier {
    lassign $entry net endpoint
    if {[dict exists $seen_nets $net]} continue
    dict set seen_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      if {[dict exists $reach $name]} continue
      if {[lindex [dict get $roles $name] 0] ni {logic data_buffer sram_driver}} continue
      dict set reach $name [list $endpoint $stage]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [list [$input getNet] $endpoint]
        }
      }
    }
  }
  set frontier $next
}
puts "power_breakdown: [dict size $reach] data cells traced to a register, SRAM or port within $stage stages"

# Write the roles
set out [open $roles_file w]
puts $out "instance\tcell\trole\tdomain\tgating\tdetail\treach\tstages"
set counts {}
foreach name [lsort [dict keys $roles]] {
  lassign [dict get $roles $name] role domain gating detail
  lassign [expr {[dict exists $reach $name] ? [dict get $reach $name] : {"" ""}}] endpoint stages
  set master [[[dict get $instances $name] getMaster] getName]
  puts $out [join [list $name $master $role $domain $gating $detail $endpoint $stages] \t]
  dict incr counts $role
}
close $out
dict for {role count} $counts {
  puts [format "power_breakdown: %-20s %7d" $role $count]
}
puts "power_breakdown: roles written to $roles_file"
