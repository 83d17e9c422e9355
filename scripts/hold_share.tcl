# Hold buffer share of cell area

set max_share_pct 8.0

# The resizer names each hold buffer it inserts hold<number>
set hold_pattern {^hold[0-9]+$}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "hold_share: no design loaded"
    puts "HOLD SHARE FAIL"
    error "hold_share: no design"
}
set dbu [$block getDbUnitsPerMicron]

# Sum the logic cells, leaving out macros, fill, taps and decaps
set total_area 0.0
set hold_area 0.0
set cell_count 0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set master_name [$master getName]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
        || [string match *decap* $master_name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total_area [expr {$total_area + $area}]
    incr cell_count
    if {[regexp $hold_pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters $master_name
    }
}
if {$cell_count == 0} {
    puts "hold_share: the design has no standard cells"
    puts "HOLD SHARE FAIL"
    error "hold_share: no cells"
}

set share [expr {100.0 * $hold_area / $total_area}]
puts [format "hold_share: %d cells, %.1f um2" $cell_count $total_area]
puts [format "hold_share: %d hold buffers, %.1f um2" $hold_count $hold_area]
dict for {master_name count} $hold_masters {
    puts [format "  %6d  %s" $count $master_name]
}
puts [format "hold_share: %.2f %% of cell area, limit %.1f %%" $share $max_share_pct]
if {$share >= $max_share_pct} {
    puts "HOLD SHARE FAIL"
    error "hold_share: [format %.2f $share] % over $max_share_pct %"
}
puts "HOLD SHARE PASS"
