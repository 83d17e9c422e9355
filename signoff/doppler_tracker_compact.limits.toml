# Doppler tracker limits, compact outline
# The block's limits for a derivative in the compact outline. They are those
# of the block's limits file, with the chip's smaller slot in place of the
# outline fixed at RTL freeze.

kind = "block"
kit = "sky130hd"

# Ceiling on synthesized cells, twice the planned 38,000
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_delay_ns = 12.5

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Channelizer lanes
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 5.6]

# Demodulator outputs
[[timing.port]]
name = "dm*"
modes = ["func"]
output_ns = [0.0, 6.25]

# Register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 20.0]

# Drivers and loads
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput of the sustained workload, two lanes at 80 MHz
[[goal]]
figure = "bench_msps"
min = 160

# Carrier loop from state read to write-back
[[goal]]
figure = "bench_loop_cycles"
max = 20

# Compact outline, the chip's slot of at most 4.0 mm2
[[goal]]
figure = "die_area_um2"
max = 4000000
