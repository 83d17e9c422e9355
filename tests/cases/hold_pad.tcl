# Hold padded past need

# Repair hold against a 1 ns margin, far more than the 50 ps that the design needs
puts "hold_pad: repair_timing -hold with 1 ns of margin"
repair_timing -hold -hold_margin 1.0 -max_buffer_percent 40
