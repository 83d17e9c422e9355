# Whole workload run at 10 ns
# No window, so power_mw must equal the grade's own sign-off figure.
[power]
workload = "+test=workload +cases=build/$bench/src/tests/cases"
