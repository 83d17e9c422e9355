# SRAM timing budget

set corner $::env(ANALYSIS_CORNER)
set mode [file rootname [file tail $::env(MODE_SDC)]]
set name sram_budget
if {[info exists ::env(SRAM_RATIOS)] && $::env(SRAM_RATIOS) ne ""} {
  set name sram_scaled
}
set out_dir $::env(ANALYSIS_DIR)
set out $out_dir/${name}_${mode}_$corner
file mkdir $out_dir
file delete $out.failing.rpt
puts "$name: $mode mode at the $corner corner on $::env(ANALYSIS_DB)"

source flow/analysis_setup.tcl
puts [format "%s: design worst setup slack %.3f ns, worst hold slack %.3f ns" $name [sta::worst_slack -max] [sta::worst_slack -min]]

# Find the SRAMs by lane and role
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != 10} {
  error "$name: [llength $srams] SRAMs of $sram_master, not ten"
}
set placements {}
foreach sram $srams {
  set instance [get_full_name $sram]
  if {![regexp {lane([01])} $instance -> lane] || ![regexp {(cfg|phase|freq|prev|integ)_ram} $instance -> role]} {
    error "$name: no lane or role in $instance"
  }
  dict set placements $instance [list $lane $role]
}

# Scale the SRAM's typical view to the corner
# An instance derate replaces the library cell's, so the delay ratio is
# multiplied into the SDC's own SRAM derate read back from the timer.
if {$name eq "sram_scaled"} {
  set ratios {}
  set ratio_file [open $::env(SRAM_RATIOS)]
  foreach {key value} [read $ratio_file] {
    dict set ratios $key $value
  }
  close $ratio_file
  write_sdc $out.sdc
  set sdc_file [open $out.sdc]
  set sdc_text [read $sdc_file]
  close $sdc_file
  file delete $out.sdc
  foreach side {early late} {
    set pattern "set_timing_derate -cell_delay -$side (\\S+) \\\[get_lib_cells \\{\[^\}\]*/$sram_master\\}\\\]"
    if {![regexp $pattern $sdc_text -> sram_derate($side)]} {
      error "$name: the SDC sets no $side cell delay derate on $sram_master"
    }
  }
  set side [expr {$corner eq "slow" ? "late" : "early"}]
  set delay_derate [expr {[dict get $ratios ${corner}_cell_delay] * $sram_derate($side)}]
  set check_derate [dict get $ratios ${corner}_cell_check]
  set_timing_derate -$side -cell_delay $delay_derate $srams
  set_timing_derate -$side -cell_check $check_derate $srams
  puts [format "%s: SRAM %s cell_delay derate %.3f (ratio %.3f times %.3f), cell_check derate %.3f" \
    $name $side $delay_derate [dict get $ratios ${corner}_cell_delay] $sram_derate($side) $check_derate]
}

# Pin classes of the SRAM
set classes {
  addr0 {addr0} addr1 {addr1} din0 {din0} wmask0 {wmask0}
  csb0/web0 {csb0 web0} csb1 {csb1} dout0 {dout0} dout1 {dout1}
}

# Worst slack and tolerated SRAM figure of each class and lane
# Inputs tolerate their check value plus the slack. An output tolerates its
# clock-to-dout after the falling edge plus the setup slack, and needs at
# least that delay less the hold slack.
# Pins tied to a constant or left unloaded have no path and are listed apart.
set rows {}
set failing {}
set idle {}
dict for {instance placement} $placements {
  lassign $placement lane role
  foreach {class pin_names} $classes {
    set output [string match dout* $class]
    set clock_pin [get_pins $instance/clk[string index $class end]]
    set pins {}
    foreach pin_name $pin_names {
      foreach pin [get_pins $instance/$pin_name*] {
        if {$output} {
          set live [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]
        } else {
          set live [expr {[sta::pin_sim_logic_value $pin] ni {0 1}}]
        }
        if {$live} {
          lappend pins $pin
        }
      }
    }
    if {[llength $pins] == 0} {
      dict lappend idle [list $class $lane] $role
      continue
    }
    foreach {check delay_type} {setup max hold min} {
      if {$output} {
        set ends [find_timing_paths -path_delay $delay_type -through $pins -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay $delay_type -to $pins -group_path_count 100000 -endpoint_path_count 1]
      }
      if {[llength $ends] == 0} {
        error "$name: no $check path on $class of $instance"
      }
      foreach end $ends {
        set slack [get_property $end slack]
        if {$output} {
          set dout_point ""
          foreach point [get_property $end points] {
            if {[lsearch -exact $pins [get_property $point pin]] >= 0} {
              set dout_point $point
              break
            }
          }
          if {$dout_point eq ""} {
            error "$name: a $check path through $class of $instance misses its pins"
          }
          set clock_arrival [get_property $clock_pin arrival_${delay_type}_fall]
          set present [expr {[get_property $dout_point arrival] - $clock_arrival}]
          set tolerated [expr {$check eq "setup" ? $present + $slack : $present - $slack}]
          set sram_pin [get_full_name [get_property $dout_point pin]]
          set launch $clock_arrival
        } else {
          set present [expr {[$end margin] * 1e9}]
          set tolerated [expr {$present + $slack}]
          set sram_pin [get_full_name [get_property $end endpoint]]
          set launch_clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $end startpoint]] \
            -filter "is_register_clock == 1"]
          set launch [expr {[llength $launch_clock_pin] == 1 ? [get_property $launch_clock_pin arrival_${delay_type}_rise] : 0.0}]
        }
        lappend rows [list $class $lane $check $slack $present $tolerated $role $sram_pin \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        if {$slack < 0} {
          lappend failing [list $slack $check $class $lane $sram_pin $present $launch $end]
        }
      }
    }
  }
}

# Keep every path for the other corner's session
set table [open $out.tsv w]
puts $table [join {class lane check slack_ns sram_ns tolerated_ns role sram_pin startpoint endpoint} \t]
foreach row $rows {
  lassign $row class lane check slack present tolerated
  puts $table [join [list $class $lane $check {*}[lmap value [list $slack $present $tolerated] {format %.4f $value}] \
    {*}[lrange $row 6 end]] \t]
}
close $table

# Print the worst of each class and lane
puts ""
puts [format "%-10s %4s %6s %9s %9s  %-6s %s" class lane check slack_ns sram_ns role "worst path"]
foreach {class pin_names} $classes {
  foreach lane {0 1} {
    if {[dict exists $idle [list $class $lane]]} {
      puts [format "%-10s %4s  tied or unloaded on %s" $class $lane [join [dict get $idle [list $class $lane]] ", "]]
    }
    foreach check {setup hold} {
      set worst ""
      foreach row $rows {
        lassign $row row_class row_lane row_check slack
        if {$row_class eq $class && $row_lane == $lane && $row_check eq $check
            && ($worst eq "" || $slack < [lindex $worst 3])} {
          set worst $row
        }
      }
      if {$worst ne ""} {
        lassign $worst row_class row_lane row_check slack present tolerated role sram_pin startpoint endpoint
        puts [format "%-10s %4s %6s %9.3f %9.3f  %-6s %s -> %s" $class $lane $check $slack $present $role $startpoint $endpoint]
      }
    }
  }
}

# Report the failing paths with their clocks and data
# Every failing path is listed, and the worst ones are kept in full.
if {[llength $failing] > 0} {
  set failing [lsort -real -index 0 $failing]
  puts ""
  puts "$name: [llength $failing] SRAM paths fail in $mode mode at $corner"
  puts [format "  %8s %-5s %-10s %5s %7s %7s %7s %7s  %s" slack check class lane launch sram data capture path]
  set reported 0
  foreach item $failing {
    lassign $item slack check class lane sram_pin present launch end
    set data_delay [expr {[get_property $end arrival] - $launch - ([string match dout* $class] ? $present : 0.0)}]
    puts [format "  %8.3f %-5s %-10s %5s %7.3f %7.3f %7.3f %7.3f  %s -> %s" $slack $check $class $lane $launch $present \
      $data_delay [expr {[$end target_clk_arrival] * 1e9}] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    if {[incr reported] <= 20} {
      report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -through [get_pins $sram_pin] \
        -to [get_property $end endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $out.failing.rpt
    }
  }
  puts "$name: the worst 20 in full in $out.failing.rpt"
}

# Merge both corners into the budget
set other [expr {$corner eq "slow" ? "fast" : "slow"}]
set other_file $out_dir/${name}_${mode}_$other.tsv
if {![file exists $other_file]} {
  puts "$name: no $other corner figures yet, so the budget waits for that session"
  exit 0
}
set merged {}
foreach {corner_name path} [list $corner $out.tsv $other $other_file] {
  set table [open $path]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] class lane check slack present tolerated role
    set key [list $class $lane $corner_name $check]
    if {![dict exists $merged $key] || $slack < [lindex [dict get $merged $key] 0]} {
      dict set merged $key [list $slack $present $tolerated $role]
    }
    set bound_key [list bound $class $lane $corner_name $check]
    set bound_fold [expr {[string match dout* $class] && $check eq "hold" ? "max" : "min"}]
    if {![dict exists $merged $bound_key]} {
      dict set merged $bound_key $tolerated
    } else {
      dict set merged $bound_key [tcl::mathfunc::$bound_fold [dict get $merged $bound_key] $tolerated]
    }
  }
  close $table
}

# Write the budget
proc figure {merged key format} {
  if {![dict exists $merged $key]} {
    return [format "%10s" -]
  }
  return [format $format [lindex [dict get $merged $key] 0]]
}
set lines {}
lappend lines "SRAM timing budget, $mode mode, on $::env(ANALYSIS_DB)"
lappend lines "Estimates on the typical-only SRAM view, as timed with the SDC's derates[expr {$name eq "sram_scaled" ? " and the SRAM scaled by the corner ratios" : ""}]"
lappend lines ""
lappend lines "Worst slack (ns)"
lappend lines [format "%-10s %4s  %10s %10s %10s %10s" class lane "setup ss" "hold ss" "setup ff" "hold ff"]
foreach {class pin_names} $classes {
  foreach lane {0 1} {
    set values {}
    foreach key {{slow setup} {slow hold} {fast setup} {fast hold}} {
      append values " " [figure $merged [list $class $lane {*}$key] %10.3f]
    }
    lappend lines [format "%-10s %4s %s" $class $lane $values]
  }
}
lappend lines ""
lappend lines "SRAM figure tolerated (ns)"
lappend lines [format "%-10s %4s  %-37s %10s %10s" class lane figure ss ff]
foreach {class pin_names} $classes {
  foreach lane {0 1} {
    if {[string match dout* $class]} {
      set figures {{setup "latest dout after the falling edge"} {hold "earliest dout after the falling edge"}}
    } else {
      set figures {{setup "largest setup requirement"} {hold "largest hold requirement"}}
    }
    foreach item $figures {
      lassign $item check label
      set values {}
      foreach corner_name {slow fast} {
        set key [list bound $class $lane $corner_name $check]
        if {[string match dout* $class] && $check eq "hold" && [dict exists $merged $key] && [dict get $merged $key] < 0} {
          append values [format " %10s" none]
        } else {
          append values [figure $merged $key " %10.3f"]
        }
      }
      lappend lines [format "%-10s %4s  %-37s%s" $class $lane $label $values]
    }
  }
}
lappend lines ""
lappend lines "An earliest dout of none means that the capturing flops hold even a dout that changes right after the rising edge."
if {[dict size $idle] > 0} {
  lappend lines ""
  lappend lines "Classes with every pin tied to a constant or unloaded, which no path reaches"
  dict for {key roles} $idle {
    lappend lines [format "%-10s %4s  %s" {*}$key [join $roles ", "]]
  }
}

# Duty-cycle distortion that the falling-edge read absorbs
# A late falling edge takes time from the read path. An early one gives the
# read more time, and only the pulse width checks bound it.
set period [get_property [get_clocks clk] period]
set late_room ""
dict for {key value} $merged {
  if {[lindex $key 0] ne "bound" && [string match dout* [lindex $key 0]] && [lindex $key 3] eq "setup"} {
    set slack [lindex $value 0]
    set late_room [expr {$late_room eq "" ? $slack : min($late_room, $slack)}]
  }
}
lappend lines ""
lappend lines [format "The falling clock edge at the SRAMs can come %.3f ns late, a high phase of %.1f %% of the %.2f ns period," \
  $late_room [expr {100.0 * ($period / 2 + $late_room) / $period}] $period]
lappend lines "before a read path fails."

set report [open $out_dir/${name}_$mode.rpt w]
puts $report [join $lines \n]
close $report
puts ""
puts [join $lines \n]
puts ""
puts "$name: budget in $out_dir/${name}_$mode.rpt"
