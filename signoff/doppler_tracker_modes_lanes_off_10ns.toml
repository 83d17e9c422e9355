# Both lanes disabled, clock running, full traffic at the ports, 10 ns clock
# At 10 ns the segment of the lanes_off case's "lanes off" step starts at
# 80405.1 ns and runs 4096 cycles with CTRL = 0. The window leaves out its
# first and last 512 cycles, as in the full load mode.
[power]
workload = "+test=lanes_off +cases=tests/cases"
from_ns = 85525.1
to_ns = 116245.1
