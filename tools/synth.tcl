# Doppler tracker synthesis

lassign $argv out_dir cells_dir iterations threads
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
file mkdir $out_dir
puts "synth: CORDIC_ITERATIONS=$iterations, $threads threads, [llength $sources] sources"

# Keep the thread count fixed, the netlist is the same at any count
set_thread_count $threads

# Read the approved slow corner first, since it sets the units
read_liberty $cells_dir/sky130_fd_sc_hd__ss_100C_1v60.approved.lib
read_liberty $cells_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lib
set channel [open $cells_dir/dont_use.txt]
set barred [split [string trim [read $channel]]]
close $channel
set_dont_use -quiet $barred
puts "synth: [llength $barred] cells barred"

# Read the wires of the process
read_lef -tech $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $cells_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Keep every register of the RTL under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Read the design and the functional constraints
read_rtl -top doppler_tracker -parameter CORDIC_ITERATIONS=$iterations {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the lane clock gates as instantiated
set gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *]
set_dont_touch $gates
puts "synth: [llength $gates] clock gates kept"

# Build
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/doppler_tracker.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_checks -path_count 40 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# Sum cell and macro area for the floorplan
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
        incr cell_count
    }
}
set flops 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} { incr flops }
}
set channel [open $out_dir/area.json w]
puts $channel [format {{"cell_area_um2": %.1f, "cell_count": %d, "flop_count": %d, "macro_area_um2": %.1f, "macro_count": %d, "cordic_iterations": %d}} \
    $cell_area $cell_count $flops $macro_area $macro_count $iterations]
close $channel
puts [format "synth: %d cells, %.0f um2, %d flops, %d macros of %.0f um2" $cell_count $cell_area $flops $macro_count $macro_area]
