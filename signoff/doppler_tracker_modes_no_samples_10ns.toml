# Both lanes enabled with no samples, 10 ns clock
# At 10 ns the workload's "configure" step runs from 4101 ns to the full-load
# segment at 78905.1 ns, with both lanes enabled and every valid low while the
# ring writes the carrier words. The window leaves out 512 cycles at each end.
[power]
workload = "+test=workload +cases=build/$bench/src/tests/cases"
from_ns = 9221.0
to_ns = 73785.1
