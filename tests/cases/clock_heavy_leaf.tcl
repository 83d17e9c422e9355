# Heavy clock leaf

# Load the net into the first SRAM clk0 pin with 1 pF, as a leaf left without buffers would be
set macro [lindex [get_cells -filter "ref_name =~ sky130_sram*"] 0]
set leaf [get_nets -of_objects [get_pins [get_full_name $macro]/clk0]]
puts "clock_heavy_leaf: 1 pF on [get_full_name $leaf]"
set_load 1.0 $leaf
