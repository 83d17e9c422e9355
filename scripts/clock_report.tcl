# Clock insertion and skew report

set max_insertion_ns 3.5
set max_skew_ns 0.6
set failures {}

# Judge at ss, or only measure
# With CLOCK_REPORT_JUDGE=0 the tree is measured at whichever single corner
# is loaded and held to no limit, because the limits hold at ss alone.
set judge [expr {![info exists ::env(CLOCK_REPORT_JUDGE)] || $::env(CLOCK_REPORT_JUDGE)}]
if {$judge} {
    # Refuse any corner other than ss
    if {[llength [get_libs -quiet *ss_100C_1v60*]] == 0} {
        puts "clock_report: the ss_100C_1v60 library is not loaded"
        puts "CLOCK REPORT FAIL"
        error "clock_report: wrong corner"
    }
    set measured_corner ss_100C_1v60
} else {
    # Name the one corner loaded
    set loaded {}
    foreach candidate {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
        if {[llength [get_libs -quiet *$candidate*]] > 0} {
            lappend loaded $candidate
        }
    }
    if {[llength $loaded] != 1} {
        puts "clock_report: measuring needs exactly one cell corner loaded, found [llength $loaded] ($loaded)"
        puts "CLOCK REPORT FAIL"
        error "clock_report: no single corner"
    }
    set measured_corner [lindex $loaded 0]
}
puts "clock_report: late arrivals at $measured_corner"

# Time the tree as built
set_propagated_clock [all_clocks]

# Collect the sinks of each clock
set all_sinks [all_registers -clock_pins]
puts "clock_report: [llength $all_sinks] clock sinks"
set clocked {}
set summary {}
set sink_file ""
if {[info exists ::env(CLOCK_REPORT_SINKS)]} {
    set sink_file [open $::env(CLOCK_REPORT_SINKS) w]
    puts $sink_file "clock,sink,insertion_ns"
}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set pin_name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend failures "$pin_name has no arrival of $name"
            continue
        }
        lappend arrivals [list $arrival $pin_name]
        dict set clocked $pin_name $name
        if {$sink_file ne ""} {
            puts $sink_file "$name,$pin_name,[format %.4f $arrival]"
        }
    }
    if {[llength $arrivals] == 0} {
        lappend failures "$name has no sinks"
        continue
    }

    # Spread over the domain
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    set verdict PASS
    if {!$judge} {
        set verdict measured
    } elseif {[lindex $latest 0] > $max_insertion_ns} {
        set verdict FAIL
        lappend failures "$name insertion [format %.3f [lindex $latest 0]] ns at [lindex $latest 1]"
    }
    if {$judge && $skew > $max_skew_ns} {
        set verdict FAIL
        lappend failures "$name skew [format %.3f $skew] ns"
    }
    lappend summary [list $name [llength $arrivals] $mean [lindex $earliest 0] [lindex $latest 0] $skew $verdict]

    puts "clock_report: $name latest sinks"
    foreach entry [lrange [lreverse $arrivals] 0 4] {
        puts [format "  %8.3f  %s" {*}$entry]
    }
    puts "clock_report: $name earliest sinks"
    foreach entry [lrange $arrivals 0 4] {
        puts [format "  %8.3f  %s" {*}$entry]
    }
}
if {$sink_file ne ""} {
    close $sink_file
}

# Every sink needs a clock
# A spare register has its clock pin on a tie cell, so it is no sink of the
# tree. It is counted apart, and only a tie cell's output excuses it.
set tied 0
foreach pin $all_sinks {
    if {[dict exists $clocked [get_full_name $pin]]} continue
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match *__conb_1 [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr tied
        continue
    }
    lappend failures "[get_full_name $pin] is on no clock"
}
puts "clock_report: $tied register clock pins on a tie cell, left out as spares"

# Both clock pins of every SRAM must be sinks
set macros [get_cells -quiet -filter "ref_name =~ sky130_sram*"]
foreach macro $macros {
    foreach port {clk0 clk1} {
        set pin_name "[get_full_name $macro]/$port"
        if {![dict exists $clocked $pin_name]} {
            lappend failures "$pin_name is not a clock sink"
        }
    }
}
puts "clock_report: [llength $macros] SRAMs, [expr {2 * [llength $macros]}] SRAM clock pins"

puts [format "%-10s %7s %10s %10s %10s %8s  %s" clock sinks "mean (ns)" "min (ns)" "max (ns)" "skew" result]
foreach row $summary {
    puts [format "%-10s %7d %10.3f %10.3f %10.3f %8.3f  %s" {*}$row]
}
if {$judge} {
    puts "limits: insertion $max_insertion_ns ns, skew $max_skew_ns ns, at ss"
} else {
    puts "limits: not judged at $measured_corner"
}
foreach failure $failures {
    puts "clock_report: fault: $failure"
}
if {[llength $failures] > 0} {
    puts "CLOCK REPORT FAIL"
    error "clock_report: [llength $failures] faults"
}
if {$judge} {
    puts "CLOCK REPORT PASS"
} else {
    puts "CLOCK REPORT MEASURED at $measured_corner"
}
