include = ["signoff/doppler_tracker.limits.toml", "signoff/doppler_tracker.sources.toml"]
design = "design.json"

[files]
synth = "build/synth/doppler_tracker.v"
def = "build/pnr/7_final.def"
gds = "build/pnr/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
files = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/ring_reset_tb.sv"]
plusargs = ["+ring_ns=50.0"]
