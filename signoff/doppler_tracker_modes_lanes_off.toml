# Both lanes disabled, clock running, full traffic at the ports
# The segment of the lanes_off case's "lanes off" step starts at 150506.35 ns
# and runs 4096 cycles with CTRL = 0. The window leaves out its first and last
# 512 cycles, as in the full load mode.
[power]
workload = "+test=lanes_off +cases=tests/cases"
from_ns = 156906.35
to_ns = 195306.35
