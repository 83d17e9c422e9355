# Lane 0 disabled, lane 1 at full load, 10 ns clock
# At 10 ns the segment of the gate case's "disable lane 0" step starts at
# 76705.1 ns. CTRL = 2 may land up to segment cycle 1064 and CTRL = 3 is sent
# from cycle 1668, so the window runs from cycle 1164 to cycle 1568.
[power]
workload = "+test=gate +cases=build/$bench/src/tests/cases"
from_ns = 88345.1
to_ns = 92385.1
