# Electrical repair

# Lift the test case values for the repair
# The resizer leaves nets that case analysis holds constant alone. scan_en and
# test_mode switch in shift mode and their slew is checked in every mode, so
# their trees are repaired with the case values lifted.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
