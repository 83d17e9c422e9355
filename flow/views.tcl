# Views for the chip top

set view $::env(VIEWS_DIR)/$::env(DESIGN)
set ::clock_tree_built 1

# Read the corners' libraries and the routed layout
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)

# Constraints of one mode
# The mode's SDC is read after the parasitics of the flow's corners, so that
# each port budget counts from the register nearest the mean arrival of the
# routed tree at both corners. A release that adds constraints of its own
# names their file in RELEASE_SDC, which the functional mode reads too.
if {[info exists ::env(VIEWS_MODE)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $view.$::env([string toupper $corner]_PVT).spef
  }
  read_sdc constraints/$::env(VIEWS_MODE).sdc
  if {$::env(VIEWS_MODE) eq "func" && [info exists ::env(RELEASE_SDC)]} {
    read_sdc $::env(RELEASE_SDC)
  }
  set_propagated_clock [all_clocks]
  set sdc_file $view.$::env(VIEWS_MODE).sdc
  write_sdc -digits 4 $sdc_file

  # Drop the library names from the driving cells
  # write_sdc names the first corner's library, which a session of another
  # corner does not hold.
  set file [open $sdc_file]
  set text [read $file]
  close $file
  set count [regsub -all { -library \S+} $text {} text]
  set file [open $sdc_file w]
  puts -nonewline $file $text
  close $file
  puts "views: $sdc_file written, $count library names dropped"
  exit
}

set corner [lindex $::env(CORNERS) 0]
set pvt $::env([string toupper $corner]_PVT)

# Read the corner's parasitics, extracted by flow/views_extract.tcl
read_spef $view.$pvt.spef

# Time it with the model's constraints
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(RELEASE_SDC)]} {
  read_sdc $::env(RELEASE_SDC)
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(STAGE_OUT)_$pvt.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(STAGE_OUT)_$pvt.hold.rpt

# Write the timing model
write_timing_model -library_name $::env(DESIGN)_$pvt $view.$pvt.lib
puts "views: $view.$pvt.lib written"

# Read what the model gives each clock at zero input transition
proc model_value {text clock type table} {
  set pin [string first "pin(\"$clock\")" $text]
  set next_pin [string first "\n    pin(" $text [expr {$pin + 1}]]
  set arc [string first "timing_type : $type;" $text $pin]
  if {$pin < 0 || $arc < 0 || ($next_pin >= 0 && $next_pin < $arc)} {
    error "views: no $type arc on $clock in the model"
  }
  set next_arc [string first "timing()" $text $arc]
  set group [string range $text $arc [expr {$next_arc < 0 ? "end" : $next_arc}]]
  if {![regexp "$table\\(\[^)\]*\\) \{\\s*values\\(\"(\[-0-9.\]+)," $group -> value]} {
    error "views: no $table in the $type arc on $clock"
  }
  return $value
}
set file [open $view.$pvt.lib]
set model_text [read $file]
close $file
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set high [model_value $model_text $clock min_pulse_width rise_constraint]
  set low [model_value $model_text $clock min_pulse_width fall_constraint]
  puts [format "views: model %s clock tree %.3f to %.3f ns at zero input transition" $clock \
    [model_value $model_text $clock min_clock_tree_path cell_rise] \
    [model_value $model_text $clock max_clock_tree_path cell_rise]]
  puts [format "views: model %s pulse width at least %.3f ns high and %.3f ns low, duty cycle %.1f%% to %.1f%%" \
    $clock $high $low [expr {100.0 * $high / $period}] [expr {100.0 * ($period - $low) / $period}]]
}

# Measure the clock trees at this corner
set ::env(CLOCK_REPORT_JUDGE) 0
source scripts/clock_report.tcl

# Abstract and supply straps, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view.lef

  # Take met5 out of the obstructions
  # met5 holds only the supply straps, which the abstract gives as pins, and the
  # chip's grid continues on them up to their ends inside the outline.
  set file [open $view.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set section ""
  set layer ""
  set covered {}
  foreach line $lines {
    if {$line eq "  OBS"} {
      set section obstruction
    } elseif {$line eq "  END"} {
      set section ""
    } elseif {$section eq "obstruction" && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
      if {$layer eq "met5"} {
        continue
      }
    } elseif {$section eq "obstruction" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
      if {$layer eq "met5"} {
        continue
      }
      dict lappend covered $layer [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
    }
    lappend kept $line
  }
  if {[llength $kept] == [llength $lines]} {
    error "views: no met5 obstruction found in $view.lef"
  }
  set file [open $view.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file

  # List the obstructions by layer
  dict for {layer boxes} $covered {
    puts "views: obstruction $layer [join $boxes {, }]"
  }
  set pins [llength [lsearch -all -regexp $kept {^  PIN }]]
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$pins != $ports} {
    error "views: $pins pins in $view.lef for $ports ports"
  }
  puts "views: $pins pins in $view.lef, [file size $view.lef] bytes"

  # Measure the met5 straps
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts [format "views: die %.2f by %.2f um" [expr {double([$die dx]) / $microns}] [expr {double([$die dy]) / $microns}]]
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
          lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
    set straps [lsort -integer -index 0 $straps]
    if {[llength $straps] < 2} {
      error "views: $net_name has [llength $straps] met5 straps"
    }
    set widths [lsort -unique [lmap strap $straps {expr {[lindex $strap 1] - [lindex $strap 0]}}]]
    set pitches [lsort -unique [lmap strap [lrange $straps 1 end] previous [lrange $straps 0 end-1] {
      expr {[lindex $strap 0] - [lindex $previous 0]}
    }]]
    set ends [lsort -unique [lmap strap $straps {lrange $strap 2 3}]]
    if {[llength $widths] != 1 || [llength $pitches] != 1 || [llength $ends] != 1} {
      error "views: $net_name met5 straps are irregular: widths $widths, pitches $pitches, ends $ends"
    }
    lassign [lindex $straps 0] y0 y1 x0 x1
    puts [format "views: met5 %s %d straps, width %.2f um, pitch %.2f um, first centre %.2f um above the die origin, x %.2f to %.2f um" \
      $net_name [llength $straps] [expr {double($widths) / $microns}] [expr {double($pitches) / $microns}] \
      [expr {(($y0 + $y1) / 2.0 - [$die yMin]) / $microns}] [expr {double($x0 - [$die xMin]) / $microns}] \
      [expr {double($x1 - [$die xMin]) / $microns}]]
  }
}
