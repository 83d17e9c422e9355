include = ["signoff/doppler_tracker_compact.limits.toml", "signoff/doppler_tracker_compact.sources.toml"]
name = "doppler_tracker_stationreset"
design = "eco/stationreset_design.json"

# Core clock period in ns
# A shorter period here times the routed layout at that period, for the
# fastest period that it meets (-D period=...).
[vars]
period = "10.0"

[files]
synth = "build/stationreset/synth/doppler_tracker.v"
def = "build/stationreset/pnr/7_final.def"
gds = "build/stationreset/pnr/7_final.gds"

# Core reset at the ring stations, on release 1.7's routed layout
# Six free cells of release 1.6's spare set, an OR-AND-invert gate and an
# inverter beside each station, are connected in the metal and via layers
# below met5 and drive the resets of the station's core_running synchronizer.
# No cell is added, removed or moved, and the clock tree keeps its cells and
# sinks.
[frozen]
start = "build/sramclock/pnr/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["met5", "via4"]
reason = "six free spare cells of the start layout are connected in the metal and via layers below met5 and no cell moves, so only the netlist and the lower metal layers change"

# Size of the change
# A metal-only fix adds, removes, resizes and moves no cell. The nets are the
# changed nets of the mapping and the start nets that the router moves round
# them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

# The 100 MHz grade
[[goal]]
figure = "period_ns"
max = 10.0

# Two lanes at 100 MHz, so that a bench at the 80 MHz clock fails
[[goal]]
figure = "bench_msps"
min = 200

# Carrier loop as in release 1.5, a sample 17 cycles behind its carrier's last
[[goal]]
figure = "bench_loop_cycles"
min = 17
max = 17

# Release 1.7's RTL under the tests of release 1.8
# The run with reset_station must fail there, because release 1.7's stations
# see a core reset only through the synchronizer.
# The copies of a large project leave out built files over 1 MB, and the
# acquire and beacon traffic files are larger, so the fault names them.
[[fault]]
name = "release_1v7_rtl"
build = "make stationreset-source STATIONRESET_RTL_PATCH="
fails = "bench"
needs = ["build/grade/src/tests/cases/acquire.traffic.hex", "build/grade/src/tests/cases/beacon.traffic.hex"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/station_reset.sdc"]
vars = { CORE_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode
# The specification gives them no role in this mode; they keep the channelizer
# and demodulator budgets so that every path stays bounded.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 6.25]

# State SRAM, with antenna gate area on its inputs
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

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync, so the tester drives every flop's reset from the port"

# Core reset into the stations
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.*"]
modes = ["func"]
reason = "the core reset clears each station's core_running synchronizer at once and is released while core_running and the first flop are 0, so core_running's later rise is taken through both ring_clk flops"

# Ring to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_station_*.u_crossing.request"]
reason = "four-phase request, taken by sync_2ff in ring_crossing_core on its rising edge only"

[[crossing]]
scheme = "qualified"
from = ["u_station_*.u_crossing.request_op", "u_station_*.u_crossing.request_address", "u_station_*.u_crossing.request_data"]
reason = "held without reset while the request is high, and captured when the synchronized request rises"

# Core to ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_*.acknowledge", "u_crossing_*.core_running", "u_crossing_*.core_ready"]
reason = "acknowledge and core state, each taken by a sync_2ff in ring_crossing_ring"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_*.read_data"]
reason = "held without reset while the acknowledge is high, and taken by the station once the synchronized acknowledge is seen"

# Unreachable register decode
[[coverage.exclude]]
module = "global_registers"
text = ["default: read_value = 32'd0;"]
reason = "the global station answers ERROR for every address above 0x0003 and never passes it to the core side"

[[coverage.exclude]]
module = "lane_registers"
text = ["default: local_rdata <= 32'd0;"]
reason = "a lane station passes on only 0x0000 to 0x0106, so the local registers see 0x0100 to 0x0106 alone, and every one has its own case item"

# Ring outputs in ring reset
# The main bench reads ring_out_sop and ring_out_data only with ring_out_valid,
# so this bench checks the value that ring reset gives all three.
[[extra_bench]]
top = "ring_reset_tb"
files = ["build/stationreset/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "build/stationreset/src/tb/ring_reset_tb.sv"]
plusargs = ["+ring_ns=50.0"]
