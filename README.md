# doppler_tracker, release 1.0

`doppler_tracker` is the multicarrier Doppler-tracking front end of a LEO
gateway demodulator. It sits between the channelizer and the symbol
demodulators and tracks up to 256 carriers on each of the channelizer's two
lanes, one sample per lane per cycle of the 80 MHz core clock (160 Msps in
all). For every sample a lane reads the carrier's state from its SRAMs,
derotates the sample with the carrier's NCO, measures phase and frequency
error with two pipelined CORDICs, runs a second-order PLL with FLL assist and
beacon aiding, and writes the state back. A register ring on its own 20 MHz
clock configures the carriers and reads their status.

The block is one flat level on sky130hd with the yield-approved cell subset,
about 41,000 placed cells and ten `sky130_sram_1kbyte_1rw1r_32x256_8`, on a
die of 3,298 um x 1,649 um.

![Routed layout of release 1.0: lane 0's SRAMs along the north edge, lane 1's along the south edge, the logic band between them](doc/images/layout.png)

## Targets and results

Release 1.0 is commit 947f3c4, on the RTL frozen at commit 8d32be0 (tag
`v1.0`; later commits change only the README and run records). `make signoff`
from a clean clone of that commit, at the sign-off command's release bars,
gave SIGNOFF PASS with nothing open and every own check passing (run r09 in
[runs/](runs/index.rst)). The figures below come from that run. They equal
those recorded by `make signoff SIGNOFF_FLAGS=--record` in the project (run
r08), whose routed layout is byte-identical.
Slack and drop are the sign-off command's, with extracted parasitics, 5% OCV
and 10% on the SRAMs' typical-only view, so every path through an SRAM is an
estimate.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty | slack >= 0 in `func` and `shift` | +0.497 ns worst | sign-off `slack` |
| Hold at ss and ff, 50 ps uncertainty | slack >= 0 | +0.065 ns worst | sign-off `slack` |
| Port budgets from the mean clock arrival: ch 5.6 ns, dm 6.25 ns, ring 20 ns | as specified | met | sign-off `sdc`, `slack`, `clocks` |
| Clock insertion delay at ss | <= 3.5 ns | 2.798 ns (clk), 1.919 ns (ring_clk) | `scripts/clock_report.tcl` |
| Clock skew at ss, SRAM clock pins included | <= 0.6 ns | 0.211 ns (clk), 0.021 ns (ring_clk) | `scripts/clock_report.tcl` |
| Clock-pin slew at tt | <= 150 ps | 139.5 ps | sign-off `clocks` |
| Hold buffers | < 8% of cell area | 0.44% | `scripts/hold_share.tcl` |
| Static drop, grid fed at the met5 strap ends, SRAMs at 4 mW | <= 3% per rail | VDD 0.52%, VSS 0.51% | sign-off `ir` |
| Instances outside the approved list, routed netlist | none | none | `scripts/check_cells.py` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| Outline | 2:1, 45% starting utilization, die 5.40 to 5.45 mm2 | 3,298 x 1,649 um, 44.94%, 5.438 mm2 | `scripts/check_floorplan.py`, sign-off `goals` |
| Throughput, sustained workload | >= 160 Msps | 160 Msps | bench `FIGURE msps` |
| Carrier loop, read to write-back | <= 20 cycles | 17 cycles | bench `FIGURE loop_cycles` |
| Synthesized cells | <= 76,000 (planned 38,000 placed) | 33,638 synthesized, 40,837 placed | sign-off `size`, placement |
| Coverage of lines and branches | >= 90% | 99.7% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Scan chains shift | every chain | 8 chains (7 x 1,318 on clk, 473 on ring_clk) | `tb/scan_shift_tb.sv` |
| No unknown control output after reset | none | none, RTL and routed netlist | `tb/reset_xcheck_tb.sv` |
| Timing models against the routed block | within 50 ps or explained | inputs within 2 ps; outputs lower by the CRPR credit | `flow/views_check.tcl` |

Power on the sustained workload is 147.0 mW at the typical corner, an
estimate because the SRAMs are counted at 4 mW each.

## Hand-off

`make finish views` builds every hand-off file from a clean checkout into
`build/pnr/views/`, and `make signoff` builds them too. The integration notes
([doc/integration.rst](doc/integration.rst)) tell the chip team how to place,
feed, clock, reset, test and program the block, with the SRAM timing budget
and the measured clock insertion at each corner.

| File | Content |
|---|---|
| `doppler_tracker.gds` | Routed layout merged with the cells and SRAM macros |
| `doppler_tracker.lef` | Abstract: outline, pins, met1 to met4 obstructed, met5 supply straps as pins |
| `doppler_tracker.v`, `doppler_tracker.power.v` | Routed netlist without and with supply ports |
| `doppler_tracker.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` | Liberty timing models |
| `doppler_tracker.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` | Parasitics |
| `doppler_tracker.func.sdc`, `doppler_tracker.shift.sdc` | Constraints of each mode as the block was timed |
| `flow/approved_cells.py` | The script that builds the restricted cell views (`make cells`) |

## Status

Closed:

- The block is signed off at the release bars: SIGNOFF PASS in r09 from a
  clean clone, with nothing open and every own check passing.
- The die is exactly 2:1 (r07), global routing starts detailed routing with
  no overflow (r07), a post-route ECO stage repairs what extraction shows
  (r08), the SRAM timing that the layout tolerates is stated and the SRAM
  paths keep positive slack with the SRAM scaled to the kit's corner ratios
  (r08), and the timing models are checked against the block (r08).

Open, none of which the sign-off command judges:

- The SRAM views are typical only, so every SRAM path, the SRAM hold figures
  and the SRAM clock-pin loads are estimates (derated by 10%). The integration
  notes give the budget that a characterized view must meet.
- The hand-off SPEF and models come from the router's extraction, which gives
  about 8% more wire capacitance at ss than the sign-off command's. They are
  pessimistic for setup; on the layout of r06 the models read hold on `ch1`
  up to 55 ps better than the block on sign-off's parasitics.
- Four mutants survive (8, 9, 94 and 108 of the default draw). Each is argued
  to change no output under legal inputs, and none was answered by a test
  (runs/r06 gives the reason for each).
- The loop figures measured on the reference model ([doc/loop.rst](doc/loop.rst)) show faults
  of the frozen RTL, listed there with their figures: the first beacon rate
  after a selection is one estimate taken alone, R scatters with a weak
  beacon, a beacon phase step (DR-19) or fade reaches aided carriers for about
  65 ms, lock is declared with up to about 480 Hz left, and the lock flag does
  not hold below about 5 dB. The interface's procedure for a new beacon keeps
  aided carriers unaided until the rate has settled.

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), OpenROAD, KLayout,
Verilator, Python 3, the sky130A kit in `$PDK_ROOT` and the sky130hd platform
of the OpenROAD flow scripts in `$FLOW_HOME` (read at run time for its RC
settings and KLayout technology). The sign-off command `signoff` is the
project's sign-off; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through the sign-off command, synthesis, placement, the floorplan and placed-design checks, the early sign-off, equivalence of the placed netlist, and the bad-input demonstrations of the project's own checks. `.ci/run` calls it. |
| `make finish views` | The whole flow to the routed GDS, and the hand-off views (LEF, Liberty and SPEF for each corner, netlist, SDC, GDS) in `build/pnr/views/` |
| `make signoff` | Rebuilds everything from a clean checkout, runs the full sign-off at its release bars, then the project's own checks on the final layout (floorplan and 2:1 die, scan shift, reset X, clock insertion and skew, hold-buffer share, approved cells, the timing models against the block) and the SRAM budget and hold-class analyses. `SIGNOFF_FLAGS=--record` records the figures of a changed layout in a run of its own. |
| `make bench` | The testbench alone, through the sign-off command |
| `python3 model/loop_figures.py` | Loop figures on the reference model: gains against bandwidth, damping and lock time, FLL pull-in, ramp tracking and beacon events (about 5 minutes) |

`build/` holds every result and is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `doppler_tracker.sv` is the top |
| `tb/`, `model/`, `tests/cases/` | Testbench, bit-exact reference model with its loop-figure script, and the cases that the model generates |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Make-driven Tcl stages, Python for floorplan, pins, approved cells and supply feed points |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits, the supply feed points, and `pending` |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes, carrier loop figures |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
