# Whole workload run
# No window, so power_mw must equal the release's own sign-off figure.
[power]
workload = "+test=workload +cases=build/$bench/src/tests/cases"
