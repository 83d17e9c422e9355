# Figures of the metal-only fix at one corner

set ::clock_tree_built 1
source flow/corners.tcl
source flow/cut_resistances.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set corner [lindex $::env(CORNERS) 0]
set units [$block getDbUnitsPerMicron]

# Extract with the technology's cut resistances
dict for {name ohms} [tech_cut_resistances] {
  [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env([string toupper $corner]_RC_RULES)
write_spef $::env(REPORT_OUT).$corner.spef
read_spef -corner $corner $::env(REPORT_OUT).$corner.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Wire, driver and worst slew of each changed net
set changes [open $::env(METAL_CHANGES)]
set changed [split [string trim [read $changes]] "\n"]
close $changes
foreach name $changed {
  set net [$block findNet $name]
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($units)}]
  }
  set driver "none"
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
    if {$pin ne ""} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  puts [format "metal_report: net %s wire %.1f um driver %s sinks %d slew %.3f ns" $name $length \
    [string map {sky130_fd_sc_hd__ ""} $driver] [expr {[llength [$net getITerms]] - 1}] $slew]
}

# Clock pins of the leaves that take a spare flop
foreach flop [get_cells spare_*] {
  set clock [get_pins -quiet [get_full_name $flop]/CLK]
  set net [get_nets -quiet -of_objects $clock]
  if {$net eq "" || [string match "spare_*" [get_full_name $net]]} {
    continue
  }
  set worst 0.0
  set sinks 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    incr sinks
  }
  puts [format "metal_report: leaf %s of %s sinks %d clock pin slew %.1f ps" [get_full_name $net] \
    [get_full_name $flop] $sinks [expr {$worst * 1000}]]

  # Slack into and out of the spare flop
  foreach {kind direction} {max from max to min from min to} {
    set path [lindex [find_timing_paths -$direction $flop -path_delay $kind -sort_by_slack] 0]
    if {[llength $path]} {
      set other [expr {$direction eq "from" ? "endpoint" : "startpoint"}]
      puts [format "metal_report: %s %s %s slack %.3f ns %s" [get_full_name $flop] $kind $direction \
        [get_property $path slack] [get_full_name [get_property $path $other]]]
    }
  }
}

# Worst slack of the block at this corner
foreach kind {max min} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0]
  puts [format "metal_report: worst %s slack %.3f ns at %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
