include = ["signoff/doppler_tracker${outline}.limits.toml", "signoff/doppler_tracker${outline}.sources.toml",
    "signoff/doppler_tracker_modes_$mode.toml"]
name = "doppler_tracker_modes-$release-$mode"
design = "eco/${bench}_design.json"

# Release and operating mode
# The release is the name of its build folder: metal for release 1.3, power
# for release 1.4. The mode names the file that sets the workload and its
# window (whole, full, lane0_off or lanes_off).
[vars]
release = "metal"
mode = "whole"

# Design file and outline of the release
# Release 1.6 (compact) runs release 1.5's design file (-D bench=grade) and
# its own limits and feed points (-D outline=_compact).
bench = "$release"
outline = ""

# Core clock period in ns of the functional mode
# Empty keeps the SDC's 12.5 ns of releases 1.3 and 1.4. Release 1.5 (grade)
# runs with -D period=10 and the mode files of that period, such as full_10ns.
period = ""

[files]
synth = "build/$release/synth/doppler_tracker.v"
def = "build/$release/pnr/7_final.def"
gds = "build/$release/pnr/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode
# The same budgets as in the release's sign-off, so that the port loads and
# drivers of the power analysis are the same too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 6.25]

# State SRAM
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/cells/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"
