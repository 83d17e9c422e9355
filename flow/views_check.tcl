# Timing models against the routed block

set corner [lindex $::env(CORNERS) 0]
set pvt $::env([string toupper $corner]_PVT)
set view $::env(VIEWS_DIR)/$::env(DESIGN)
set check_dir $::env(VIEWS_CHECK_DIR)
set tolerance 0.05

# Port groups and the specification's budgets, counted from the mean clock arrival
#   group     clock     direction  max    min
set budgets {
  ch0       clk       input      5.6    0.0
  ch1       clk       input      5.6    0.0
  dm0       clk       output     6.25   0.0
  dm1       clk       output     6.25   0.0
  ring_in   ring_clk  input      20.0   0.0
  ring_out  ring_clk  output     20.0   0.0
}

# Worst setup and hold slack of the paths at one group's ports
proc group_slacks {group direction} {
  set ports [get_ports -quiet ${group}_*]
  if {[llength $ports] == 0} {
    error "views_check: no ports ${group}_*"
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "views_check: no $check path at the ports ${group}_*"
    }
    dict set slacks $check $worst
  }
  return $slacks
}

if {$::env(CHECK_SIDE) eq "block"} {
  # Read the routed block with its parasitics at this corner
  define_corners $corner
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
  read_db $::env(STAGE_IN)
  set_thread_count $::env(THREADS)
  read_spef $view.$pvt.spef
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]

  # Time each group, then again without clock reconvergence pessimism removal
  set results [open $check_dir/block.$pvt.tcl w]
  foreach {group clock direction max min} $budgets {
    dict for {check slack} [group_slacks $group $direction] {
      puts $results [list dict set block $group $check $slack]
    }
  }
  sta::set_crpr_enabled 0
  foreach {group clock direction max min} $budgets {
    dict for {check slack} [group_slacks $group $direction] {
      puts $results [list dict set without_crpr $group $check $slack]
    }
  }
  sta::set_crpr_enabled 1

  # Record the reference register of each clock's budgets
  # at_mean_arrival is the procedure that the SDC sources, and it picks the same
  # register again on the same timing.
  foreach clock [lsort -unique [lmap {group clock direction max min} $budgets {set clock}]] {
    set pin [lindex [at_mean_arrival $clock] end]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $results [list dict set reference $clock pin [get_full_name $pin]]
    puts $results [list dict set reference $clock late $late]
    puts $results [list dict set reference $clock early $early]
    puts $results [list dict set reference $clock period [get_property [get_clocks $clock] period]]
    puts [format "views_check: %s budgets count from %s, late %.3f ns, early %.3f ns" \
      $clock [get_full_name $pin] $late $early]
  }
  close $results

  # Write a wrapper with the block's ports
  set widths {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$bterm getName]
    set width 0
    if {[regexp {^(.*)\[(\d+)\]$} $port -> port index]} {
      set width [expr {$index + 1}]
    }
    if {![dict exists $widths $port] || [dict get $widths $port] < $width} {
      dict set widths $port $width
    }
    dict set directions $port [string tolower [$bterm getIoType]]
  }
  set wrapper [open $check_dir/wrapper.v w]
  puts $wrapper "module $::env(DESIGN)_wrapper ([join [dict keys $widths] {, }]);"
  dict for {port width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $wrapper "  [dict get $directions $port] $range$port;"
  }
  set connections [lmap port [dict keys $widths] {string cat . $port ( $port )}]
  puts $wrapper "  $::env(DESIGN) block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  puts "views_check: block timed at $pvt, [dict size $widths] ports in the wrapper"
  exit
}

# Read the model as the wrapper's only cell
set model $view.$pvt.lib
if {[info exists ::env(VIEWS_CHECK_MODEL)]} {
  set model $::env(VIEWS_CHECK_MODEL)
}
read_liberty [lindex $::env([string toupper $corner]_LIB_FILES) 0]
read_liberty $model
read_verilog $check_dir/wrapper.v
link_design $::env(DESIGN)_wrapper
set_thread_count $::env(THREADS)
source $check_dir/block.$pvt.tcl

# Clocks, drivers, loads and derates as in the functional SDC
# The model's clock-to-output arcs are plain cell delays, which take the
# derate here as in the block, while its setup and hold arcs already hold it.
foreach clock [dict keys $reference] {
  create_clock -name $clock -period [dict get $reference $clock period] [get_ports $clock]
}
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Budgets from the block's reference register
# As in the block, the outside launches at the register's late arrival for
# setup and its early one for hold, and captures the other way round.
foreach {group clock direction max min} $budgets {
  set ports [get_ports ${group}_*]
  set late [dict get $reference $clock late]
  set early [dict get $reference $clock early]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$max + $late}] $ports
    set_input_delay -clock $clock -min [expr {$min + $early}] $ports
  } else {
    set_output_delay -clock $clock -max [expr {$max - $early}] $ports
    set_output_delay -clock $clock -min [expr {$min - $late}] $ports
  }
}

# Compare each group with the block
# On output paths the block's own slack holds a CRPR credit for the clock path
# that the launching register shares with the reference register. A single
# model cell cannot carry that credit, so a difference of its size is explained.
puts "views_check: $model against the routed block at $pvt"
puts [format "%-9s %-6s %11s %11s %11s %11s  %s" group check "block (ns)" "CRPR (ns)" "model (ns)" "difference" result]
set failures 0
foreach {group clock direction max min} $budgets {
  dict for {check slack} [group_slacks $group $direction] {
    set own [dict get $block $group $check]
    set credit [expr {$own - [dict get $without_crpr $group $check]}]
    set difference [expr {$slack - $own}]
    if {abs($difference) <= $tolerance} {
      set result match
    } elseif {abs($difference + $credit) <= $tolerance} {
      set result "explained by CRPR"
    } else {
      set result FAIL
      incr failures
    }
    puts [format "%-9s %-6s %11.3f %11.3f %11.3f %11.3f  %s" $group $check $own $credit $slack $difference $result]
  }
}
puts "views_check: tolerance $tolerance ns"
if {$failures > 0} {
  puts "views_check: FAIL at $pvt, $failures of the checks differ by more than $tolerance ns"
  exit 1
}
puts "views_check: PASS at $pvt"
