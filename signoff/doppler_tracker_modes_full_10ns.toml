# Both lanes at full load, 10 ns clock
# At 10 ns the segment of the workload's "full load" step starts at 78905.1 ns
# and runs 8192 cycles. The window leaves out its first and last 512 cycles,
# as the throughput figure does.
[power]
workload = "+test=workload +cases=build/$bench/src/tests/cases"
from_ns = 84025.1
to_ns = 155705.1
