# Lane 0 disabled, lane 1 at full load
# The segment of the gate case's "disable lane 0" step starts at 146556.35 ns.
# CTRL = 2 may land up to segment cycle 1064 and CTRL = 3 is sent from cycle
# 1668, so the window runs from cycle 1164 to cycle 1568.
[power]
workload = "+test=gate +cases=build/$bench/src/tests/cases"
from_ns = 161106.35
to_ns = 166156.35
