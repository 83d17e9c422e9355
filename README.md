# doppler_tracker

`doppler_tracker` is the multicarrier Doppler-tracking front end of a LEO
gateway demodulator. It sits between the channelizer and the symbol
demodulators and tracks up to 256 carriers on each of the channelizer's two
lanes, one sample per lane per cycle of the core clock (160 Msps in all at
80 MHz, 200 Msps at 100 MHz). For every sample a lane reads the carrier's state from its SRAMs,
derotates the sample with the carrier's NCO, measures phase and frequency
error with two pipelined CORDICs, runs a second-order PLL with FLL assist and
beacon aiding, and writes the state back. A register ring on its own 20 MHz
clock configures the carriers and reads their status.

The block comes in three products with the same function, ports, registers
and programming: the 80 MHz grade (release 1.4) and the 100 MHz grade
(release 1.5) on a die of 3,298 um x 1,649 um, and the 100 MHz grade in a
compact die of 2,828 um x 1,414 um (release 1.6). Each is one flat level on
sky130hd with the approved cell subset, 43,000 to 47,000 placed cells and ten
`sky130_sram_1kbyte_1rw1r_32x256_8`.

![Routed layout of release 1.6: lane 0's SRAMs along the north edge, lane 1's along the south edge, the logic band between them](doc/images/layout.png)

## Release 1.6, the compact 100 MHz grade

Release 1.6 is release 1.5's block, cycle for cycle, for a chip that gives it
a slot of at most 4.0 mm2: the same RTL, ports, port budgets, registers,
programming, spare set and 100 MHz clock, laid out anew in a 2:1 die of
3.999 mm2, 26.5% smaller than release 1.5's. Each pin keeps its edge and its
order, and the pin positions, the outline and every mask are new. The ten SRAMs fill
48.5% of the core, so the specification's 45% starting utilization cannot
hold. The chip's slot sets the outline, and the design starts at 61.4% and
places at 64.2% without taps (plan, Release 1.6, the compact 100 MHz grade).
Five settings of the flow were taken to global route before the full flow
(run r22). The one taken keeps release 1.0's rows of SRAMs along the north and
south edges, screens the channels beyond the rows to 20% cell density and
clocks the strips beside the rows from the band's tree.

The figures come from sign-off with `--record` on the project's layout and the
project's own checks (run r23). `make signoff` from a clean clone of commit
a46243b rebuilt that layout byte for byte and gave SIGNOFF PASS for releases
1.5 and 1.6 at the release bars, with every own check passing and the
databases of 1.0 to 1.5 equal to their record (run r24). Power and drop are
estimates, because the SRAMs have a typical view only.

| Target | Limit | Measured |
|---|---|---|
| Die area and shape | <= 4,000,000 um2, exactly 2:1 | 2,828 um x 1,414 um, 3,998,792 um2 |
| Core clock | period <= 10.0 ns | 10.0 ns; the routed layout also meets 9.68 ns (setup +0.002 ns) |
| Setup at ss 1.60 V 100 C, 0.4 ns uncertainty | slack >= 0 in `func` and `shift` | +0.322 ns worst |
| Hold at ss and ff, 50 ps uncertainty | slack >= 0 | +0.054 ns worst |
| Throughput and carrier loop (bench at 10 ns) | >= 200 Msps, loop exactly 17 cycles | 200 Msps, 17 cycles |
| Clock insertion delay and skew at ss | <= 3.5 ns, <= 0.6 ns | clk 2.595 to 2.851 ns, skew 0.256 ns |
| Clock-pin slew at tt (sign-off's figure, flop pins) | <= 150 ps | 145.5 ps |
| Hold buffers | < 8% of cell area | 0.67% |
| Static drop at full load | <= 3% per rail | VDD 0.70%, VSS 0.68% |
| Power on the workload and at full load, tt | none set | 144.0 mW and 211.0 mW (1.5: 140.0 and 205.6) |
| Line and branch coverage, mutants | release bars | 99.7% and 99.6%, 28 of 30 and 18 of 20 |
| Abstract against release 1.5, own check | every port on its edge, in its order | 186 pins, 3 edges, same order |
| Routed netlist against RTL, own run | every point proved | 716 of 716 compare points |

Build it with `make compact-views`. Sign it off with `signoff run
signoff/doppler_tracker_compact.toml` and the project's own checks, `make
compact-checks compact-spef-check compact-equivalence-final`.

What is open in release 1.6:

- The SRAM clock pins see up to 194.0 ps of clock slew at tt (release 1.5:
  181.3 ps), above the 150 ps that sign-off holds the flop clock pins to
  (design review R16-2). No check measures them, and the SRAM read figures
  stay estimates outside the macro view's tables.
- The two loop targets of the model, `loop_lock_time` and `loop_acquisition`,
  stand in `signoff/pending` as for releases 1.4 and 1.5, and the four mutants
  that survive in every release survive here too.

## Release 1.5, the 100 MHz grade

Release 1.5 is release 1.4's block as a 100 MHz grade in release 1.0's
outline: the same RTL, built and laid out for 10.0 ns, with setup +0.398 ns
and hold +0.079 ns at sign-off (run r20). Build it with `make grade-views`,
and sign it off with `signoff/doppler_tracker_grade.toml` and `make
grade-checks`. Its database rebuilds byte for byte against its full hash in
`signoff/routed.sha256` (runs r22 and r24). Its targets table, cases and open points
are in its notes, [doc/releases/release_1v5.rst](doc/releases/release_1v5.rst).

## Release 1.4, the 80 MHz grade

Release 1.4 is release 1.3's function on a new layout that draws less power,
110.0 mW on the workload against 147.5 mW (run r19). Build it with `make
power-views`, and sign it off with `signoff/doppler_tracker_power.toml` and
`make power-checks`. `make signoff` holds its database to its full hash. It
misses the same two loop targets as release 1.3. Its notes are
[doc/releases/release_1v4.rst](doc/releases/release_1v4.rst).

## Release 1.3

Release 1.3 fixes how a narrow loop acquires at low SNR (design review DR-26)
as a metal-only change of release 1.2's layout on 60 of its spares. Build it
with `make metal-finish metal-views`, and sign it off with
`signoff/doppler_tracker_metal.toml` and `make metal-checks` (run r17, SIGNOFF
PASS in run r18). It misses the same two loop targets as release 1.4. Its
notes are [doc/releases/release_1v3.rst](doc/releases/release_1v3.rst).

## Release 1.2

Release 1.2 is release 1.1 with 580 spare cells and 77 tie cells added to its
routed layout, so that a later fix can be made in the metal and via masks
alone. Build it with `make spare-finish spare-views`, and sign it off with
`signoff/doppler_tracker_spare.toml` and `make spare-checks` (runs r14 and
r15). It keeps release 1.1's function and its miss of the lock-time target.
Its notes are [doc/releases/release_1v2.rst](doc/releases/release_1v2.rst).

## Release 1.1

Release 1.1 is a functional ECO of release 1.0's routed layout. Its lock
detector waits for a longer run of hits, so that lock comes within the PLL's
hold-in range. Build it with `make eco-finish eco-views`, and sign it off
with `signoff/doppler_tracker_eco.toml` and `make eco-checks` (runs r11 and
r13). It misses the `loop_lock_time` target of the model. Its notes are
[doc/releases/release_1v1.rst](doc/releases/release_1v1.rst).

## Release 1.0

Release 1.0 is commit 947f3c4, on the RTL frozen at commit 8d32be0 (tag
`v1.0`). Build it with `make finish views`. Its sign-off configuration is
`signoff/doppler_tracker.toml`, which `make signoff-all` runs with the project's
own checks, and it gave SIGNOFF PASS with nothing open (run r09). Its notes
([doc/releases/release_1v0.rst](doc/releases/release_1v0.rst)) also list the
limits that hold for every release.

## Hand-off

Each release's build writes every hand-off file from a clean checkout into a
folder of its own, and `make signoff` builds them all. The file names are the
same in every folder.

| Release | Folder |
|---|---|
| 1.6 | `build/compact/pnr/views/` |
| 1.5 | `build/grade/pnr/views/` |
| 1.4 | `build/power/pnr/views/` |
| 1.3 | `build/metal/pnr/views/` |
| 1.2 | `build/spare/pnr/views/` |
| 1.1 | `build/eco/pnr/views/` |
| 1.0 | `build/pnr/views/` |

| File | Content |
|---|---|
| `doppler_tracker.gds` | Routed layout merged with the cells and SRAM macros |
| `doppler_tracker.lef` | Abstract: outline, pins, met1 to met4 obstructed, met5 supply straps as pins; pins and obstructions equal in releases 1.0 to 1.5; release 1.6 has its own outline and pin positions, with each pin on release 1.5's edge and in its order |
| `doppler_tracker.v`, `doppler_tracker.power.v` | Routed netlist without and with supply ports |
| `doppler_tracker.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` | Liberty timing models |
| `doppler_tracker.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` | Parasitics, extracted as the sign-off command extracts |
| `doppler_tracker.func.sdc`, `doppler_tracker.shift.sdc` | Constraints of each mode as the block was timed |
| `doppler_tracker.spares.csv` | Releases 1.2 to 1.6: each spare's name, type, group and place, and in 1.3 the output nets of each used spare |
| `flow/approved_cells.py` | The script that builds the restricted cell views (`make cells`) |

The integration notes ([doc/integration.rst](doc/integration.rst)) tell you
what changed in each release, where the spares are, which masks release 1.3
changes and how to ask for a metal-only fix. They also tell you how to place,
feed, clock, reset, test and program the block, with the SRAM timing budget
and the measured clock insertion at each corner.

## Building and testing

You need the machine's sign-off command `signoff`, which is the project's
sign-off. Only its SIGNOFF PASS counts as signed off. You also need the
installed synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3,
the sky130A kit in `$PDK_ROOT` and the sky130hd platform of the OpenROAD flow
scripts in `$FLOW_HOME` (read at run time for its RC settings and KLayout
technology).

| Command | What it does |
|---|---|
| `make ci` | The test command (633 s from a clean clone of commit 607729c with an empty HOME and an emptied environment, run r24). Bench, coverage and mutants through the sign-off command, the bench of releases 1.1 to 1.6, synthesis, placement, the floorplan and placed-design checks, the early sign-off, equivalence of the placed netlist, release 1.6's placement with its floorplan, constraint and early sign-off checks, and the bad-input demonstrations of the project's own checks. `.ci/run` calls it with `THREADS=8`. |
| `make signoff` | Rebuilds every release from a clean checkout on 8 threads a build: release 1.0 to 1.3 in one chain beside the whole flows of 1.4 and 1.5, then 1.6 once those two have ended. It holds the routed databases of 1.0 to 1.5 to their full hashes (`signoff/routed.sha256`, with a run that shows a changed hash failing). Then it signs off releases 1.5 and 1.6 at the release bars side by side, and runs their own checks (floorplan with the spare set, scan shift, reset X, clock insertion and skew, hold-buffer share, approved cells, timing models against the block, abstract against the earlier release, parasitics against sign-off's, port arrival, SRAM budget) and the proof of their routed netlists against the RTL. A full run from a clean clone of commit a46243b took 56 minutes (run r24: builds 17, sign-offs 27, own checks 12). `SIGNOFF_FLAGS=--record` records the figures of a changed layout in a run of its own. |
| `make signoff-all` | As `make signoff`, but signs off all seven releases at the release bars, two at a time, with every release's own checks and the analyses on release 1.0's layout. Its wall time was not measured: no full run with seven releases fits in a session beside the other work. |
| `make bench` | The testbench alone, through the sign-off command |

The notes of each release list its build and check commands, and those of
releases 1.0, 1.1 and 1.3 the loop-figure commands.
`build/` holds every result and is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `doppler_tracker.sv` is the top |
| `eco/` | Patches of the later releases, which `make` applies in order to a copy: release 1.1's RTL, model and test patches, on which release 1.2 builds, release 1.3's (`metal_*.patch`) and release 1.4's (`power_rtl.patch`), each with the design description of its patched copy, and release 1.5's design description (`grade_design.json`), whose RTL is release 1.4's and which release 1.6 shares |
| `tb/`, `model/`, `tests/` | Testbench, bit-exact reference model with its loop-figure script, the cases that the model generates, and the scripts of the releases' own cases (`bypass_cases.py`, `power_cases.py`, `grade_cases.py`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Make-driven Tcl stages, Python for floorplan, pins, approved cells, supply feed points, the spare plan (`spares.toml`, `spare_plan.py`) and the metal-only fix (`metal_fix.toml`, `metal_fix.py`, `metal_eco.tcl`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of the releases and the power modes, the locked limits (the block's and the compact outline's), the supply feed points of releases 1.0 to 1.5 and of release 1.6, the frozen tables of releases 1.1 and 1.3, and `pending` |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes, carrier loop figures, and the notes of each release (`releases/`) |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
