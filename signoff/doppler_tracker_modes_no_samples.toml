# Both lanes enabled with no samples
# The workload's "configure" step runs from 4651 ns to the full-load segment
# at 148756.35 ns, with both lanes enabled and every valid low while the ring
# writes the carrier words. The window leaves out 512 cycles at each end.
[power]
workload = "+test=workload +cases=build/$bench/src/tests/cases"
from_ns = 11051.0
to_ns = 142356.35
