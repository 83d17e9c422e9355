# doppler_tracker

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
about 40,000 placed cells and ten `sky130_sram_1kbyte_1rw1r_32x256_8`.

![Routed layout: lane 0's SRAMs along the north edge, lane 1's along the south edge, the logic band between them](doc/images/layout.png)

## Targets and results

Figures come from `make signoff` at commit b49f74a (run r06 in
[runs/](runs/index.rst)), on the RTL frozen at commit 8d32be0; a clean clone of
commit c9007c8 gave the same figures. Slack and drop are the sign-off
command's, with extracted parasitics, 5% OCV and 10% on the SRAMs'
typical-only view, so every path through an SRAM is an estimate.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty | slack >= 0 in `func` and `shift` | +0.483 ns worst | sign-off `slack` |
| Hold at ss and ff, 50 ps uncertainty | slack >= 0 | +0.074 ns worst | sign-off `slack` |
| Port budgets from the mean clock arrival: ch 5.6 ns, dm 6.25 ns, ring 20 ns | as specified | met | sign-off `sdc`, `slack`, `clocks` |
| Clock insertion delay at ss | <= 3.5 ns | 2.754 ns (clk), 2.091 ns (ring_clk) | `scripts/clock_report.tcl` |
| Clock skew at ss, SRAM clock pins included | <= 0.6 ns | 0.221 ns (clk), 0.015 ns (ring_clk) | `scripts/clock_report.tcl` |
| Clock-pin slew at tt | <= 150 ps | met | sign-off `clocks` |
| Hold buffers | < 8% of cell area | 0.50% | `scripts/hold_share.tcl` |
| Static drop, grid fed at the met5 strap ends, SRAMs at 4 mW | <= 3% per rail | VDD 0.56%, VSS 0.55% | sign-off `ir` |
| Instances outside the approved list, routed netlist | none | none | `scripts/check_cells.py` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| Throughput, sustained workload | >= 160 Msps | 160 Msps | bench `FIGURE msps` |
| Carrier loop, read to write-back | <= 20 cycles | 17 cycles | bench `FIGURE loop_cycles` |
| Synthesized cells | <= 76,000 (planned 38,000 placed) | 33,638 synthesized, 40,756 placed | sign-off `size`, placement |
| Coverage of lines and branches | >= 90% | 99.7% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Scan chains shift | every chain | 8 chains (7 x 1,318 on clk, 473 on ring_clk) | `tb/scan_shift_tb.sv` |
| No unknown control output after reset | none | none, RTL and routed netlist | `tb/reset_xcheck_tb.sv` |

The outline is 3,289.46 um x 1,656.48 um (5.449 mm2), fixed at RTL freeze at
44.94% starting utilization. Power on the sustained workload is 147.6 mW at the
typical corner, an estimate because the SRAMs are counted at 4 mW each.

## Status

The block is signed off. `make signoff` at commit b49f74a rebuilt every stage
and ended in SIGNOFF PASS (30 checks passed, the locked limits and the recorded
figures included), and every own check passed on its final layout. A clean
clone of commit c9007c8 gave the same verdict and figures. RTL freeze is
declared at commit 8d32be0, and the outline is fixed. Later commits change
documents, run records and the Makefile, not the design.

Open points, none of which the sign-off command judges:

- The SRAM views are typical only, so every SRAM path, the SRAM hold figures
  and the SRAM clock-pin loads are estimates (derated by 10%).
- Four mutants survive (8, 9, 94 and 108 of the default draw). Each is argued
  to change no output under legal inputs, and none was answered by a test
  (runs/r06 gives the reason for each).
- Review findings DR-19 (a beacon phase step still clips the rate step and the
  clipped part reaches aided carriers) and the review's carrier-error figures
  for DR-22 to DR-24 are not measured on this design; the beacon run checks
  the arithmetic bit for bit, not those figures.
- The FLL gain grows with the square of the signal amplitude, so a carrier at
  large amplitude with narrow gains pulls in slowly from a large offset; the
  interface does not yet relate kp and ki to loop bandwidth.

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
| `make signoff` | Rebuilds everything from a clean checkout, runs the full sign-off, then the project's own checks on the final layout (scan shift, reset X, clock insertion and skew, hold-buffer share, approved cells) |
| `make bench` | The testbench alone, through the sign-off command |

`build/` holds every result and is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `doppler_tracker.sv` is the top |
| `tb/`, `model/`, `tests/cases/` | Testbench, bit-exact reference model, and the cases that the model generates |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Make-driven Tcl stages, Python for floorplan, pins, approved cells and supply feed points |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits, the supply feed points, and `pending` |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
