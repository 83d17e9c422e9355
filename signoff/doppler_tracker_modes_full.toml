# Both lanes at full load
# The segment of the workload's "full load" step starts at 148756.35 ns and
# runs 8192 cycles. The window leaves out its first and last 512 cycles, as
# the throughput figure does.
[power]
workload = "+test=workload +cases=build/$bench/src/tests/cases"
from_ns = 155156.35
to_ns = 244756.35
