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
and programming. Each is one flat level on sky130hd with the approved cell
subset, 43,000 to 47,000 placed cells and ten
`sky130_sram_1kbyte_1rw1r_32x256_8`. Take the release for your die and clock:

| Die | 80 MHz | 100 MHz |
|---|---|---|
| 3,298 um x 1,649 um, fixed at RTL freeze | release 1.9 (replaces 1.4) | release 1.10 (replaces 1.5) |
| 2,828 um x 1,414 um, the chip's 4.0 mm2 slot | none signed off | release 1.8 (replaces 1.6 and 1.7) |

![Routed layout of release 1.8: lane 0's SRAMs along the north edge, lane 1's along the south edge, the logic band between them](doc/images/layout.png)

## Releases 1.9, 1.10 and 1.8

The three products have ring stations that see a core reset within 15 ns: a
station answers ERROR at every `ring_clk` edge 15 ns or more after `rst_n`
falls (plan, Release 1.8, core reset at the ring stations). Releases 1.9 and
1.10 are releases 1.4 and 1.5 with the fix that release 1.8 brought to
release 1.7, each as a metal-only change on its grade's routed database and a
drop-in for it, with the same abstract (the LEF is byte for byte the base
release's), pins, placement, clock tree, port timing and grid (plan,
Releases 1.9 and 1.10). Every earlier release still builds from the tree,
because each fix starts from its base release's database.

The figures come from sign-off with `--record` and the project's own checks
on each layout (run r29 for 1.8, run r31 for 1.9 and 1.10 at commit
734585d), and sign-off at the release bars (run r30 for 1.8, run r32 for 1.9
and 1.10 at commit 045a053). Power, drop and every SRAM figure are
estimates, because the SRAMs have a typical view only.

| Target | Limit | 1.9 | 1.10 | 1.8 |
|---|---|---|---|---|
| Die | fixed | 3,298 um x 1,649 um | 3,298 um x 1,649 um | 2,828 um x 1,414 um |
| Core clock | period | 12.5 ns | 10.0 ns | 10.0 ns |
| Station answers in a core reset (bench: all three stations, byte 3 at each ring edge from 3 before to 3 after the fall) | OK before the fall, ERROR at every edge 15 ns or more after it, registers at reset values after the sweep | passes (`reset_station_80mhz`); 1.4's RTL fails it | passes (`reset_station`); 1.5's RTL fails it | passes (`reset_station`); 1.7's RTL fails it |
| Core reset window at the stations, own check (`make NAME-window`) | <= 15 ns at ss | 9.269 ns | 10.409 ns | 13.284 ns |
| Core reset into the stations in `func` | recovery within one core period | +9.126 ns | +3.971 ns | +2.205 ns |
| Order of the clear at the answer and word registers, own check, at ss and ff | answer first, by 5% of both paths after the synchronizer | 0.410 and 0.146 ns | 0.392 and 0.139 ns | 0.388 and 0.138 ns |
| Setup at ss 1.60 V 100 C, 0.4 ns uncertainty | slack >= 0 in `func` and `shift` | +0.619 ns | +0.397 ns | +0.322 ns |
| Hold at ss and ff, 50 ps uncertainty | slack >= 0 | +0.041 ns | +0.079 ns | +0.053 ns |
| Throughput and carrier loop (bench) | 160 Msps at 80 MHz, 200 Msps at 100 MHz; loop within 20 cycles | 160 Msps, 17 cycles | 200 Msps, 17 cycles | 200 Msps, 17 cycles |
| Clock insertion and skew at ss over every sink | <= 3.5 ns, <= 0.6 ns | 2.611 to 2.819 ns, 0.207 ns | 2.612 to 2.814 ns, 0.202 ns | 2.545 to 2.851 ns, 0.306 ns |
| Flop clock-pin slew at tt (sign-off) | <= 150 ps | 137.9 ps | 136.0 ps | 138.7 ps |
| Hold buffers | < 8% of cell area | 0.57% | 0.55% | 0.67% |
| Static drop on the workload (sign-off) | <= 3% per rail | 0.39% | 0.51% | 0.46% |
| Abstract, port arrival (ss, ff) and model arcs against the base release | equal; within 50 ps; within 50 ps | equal to 1.4; -0.1, 0.0 ps; 21.2 ps | equal to 1.5; -0.3, -0.1 ps; 10.5 ps | equal to 1.7; +0.3, 0.0 ps; 3.8 ps |
| SRAM timing budget (own check) | the base release's | as 1.4 | as 1.5 | as 1.7 (72.07% high phase) |
| Power on the workload, tt | 1.9: <= 135 mW | 110.0 mW | 140.0 mW | 144.0 mW |
| Size of the change | metal only, no cell added, removed, resized or moved | 8 spares, 32 nets rerouted, 9 mask layers | 6 spares, 28 nets, 9 layers | 6 spares, 25 nets, 9 layers |
| Routed netlist against RTL, own run | every point proved | 716 of 716 | 716 of 716 | 716 of 716 |

Build them with `make powerreset-views`, `make gradereset-views` and `make
stationreset-views`. Sign each off with `signoff run
signoff/doppler_tracker_NAME.toml` (`powerreset`, `gradereset`,
`stationreset`) and the project's own checks, `make NAME-checks
NAME-spef-check NAME-equivalence-final`. Releases 1.9 and 1.10 are described
here, in the plan and in the integration notes, and release 1.8 and the
earlier releases in their notes in `doc/releases/`.

What is open:

- In the 15 ns window a station can answer ERROR to a read of the held word
  with all or part of the word in bytes 3 to 6 (design review R19-1). That
  it never answers OK without the word rests on the layout's path order
  alone, which the own order check holds (R18-5). The clear's effect on each
  station's registers is a reset-domain crossing, which sign-off does not
  judge (R18-4).
- The bench runs without delays, and each station case holds only at its
  own clock period without ring gaps, so the 15 ns window rests on the own
  timing check.
- The SRAM clock pins of releases 1.9 and 1.10 are those of releases 1.4 and
  1.5: 183.8 ps worst with six pins over 150 ps, and 181.3 ps with five over
  (own script, run by hand in run r31). Only the compact die has release
  1.7's drivers, and release 1.8 keeps release 1.7's open points (lane 1's
  `cfg` `clk1` at 143.6 ps, about 7 ps of room in the 72% high phase, R17-1).
- No release of the compact die is signed off at 80 MHz.
- The full-load power and drop of the power modes were not measured again
  for releases 1.8 to 1.10.
- `make signoff` in its present form, which signs off releases 1.9, 1.10 and
  1.8, has not been run from a clean clone (run r30 ran it with releases 1.5
  and 1.8). `make signoff-all` has never been run in full.
- As in every release since 1.4, `loop_lock_time` and `loop_acquisition`
  stand in `signoff/pending`. Three mutants survive in the draw of each of
  the three releases (the lock detector's bit 12, `lane_enable` in
  `gate_open` and the held-tag load), and sign-off sets release 1.0's fourth
  survivor, the synchronizer flop without reset, aside by rule (run r33).
- The ring reset bench (`tb/ring_reset_tb.sv`), which checks the ring
  outputs in ring reset, came after the sign-off runs above and was not part
  of them. It passes in the coverage and mutant runs of all three releases
  (run r33). CI runs it on release 1.0's sources only, because the releases'
  CI targets leave extra benches out. It does not count toward the coverage
  and mutant figures at the release bars, and sign-off's gate-level check
  leaves it out (it passed by hand on release 1.0's synthesized netlist).

## Release 1.8

Release 1.8 is release 1.7 with the station fix, the 100 MHz grade in the
compact die. Its notes are
[doc/releases/release_1v8.rst](doc/releases/release_1v8.rst).

## Release 1.7

Release 1.7 is release 1.6 with drivers of their own for the SRAM clock pins,
each within 150 ps of slew at tt (143.6 ps worst against 194.0 ps), signed
off at 100 MHz with setup +0.322 ns and hold +0.054 ns (runs r26 and r27).
Release 1.8 replaces it. Build it with `make sramclock-views`, and sign it
off with `signoff/doppler_tracker_sramclock.toml` and `make sramclock-checks`.
Its database rebuilds byte for byte against its full hash in
`signoff/routed.sha256` (runs r27 and r28). Its targets table and open points
are in its notes, [doc/releases/release_1v7.rst](doc/releases/release_1v7.rst).

## Release 1.6

Release 1.6 is release 1.5's block in the chip's 4.0 mm2 slot, a 2:1 die of
2,828 um x 1,414 um, signed off at 100 MHz with setup +0.322 ns and hold
+0.054 ns (runs r23 and r24). Release 1.8 replaces it. Build it with `make
compact-views`, and sign it off with `signoff/doppler_tracker_compact.toml`
and `make compact-checks`. Its database rebuilds byte for byte against its
full hash in `signoff/routed.sha256` (runs r24 and r25). Its targets table
and open points are in its notes,
[doc/releases/release_1v6.rst](doc/releases/release_1v6.rst).

## Release 1.5

Release 1.5 is release 1.4's block as a 100 MHz grade in release 1.0's
outline: the same RTL, built and laid out for 10.0 ns, with setup +0.398 ns
and hold +0.079 ns at sign-off (run r20). Release 1.10 replaces it. Build
it with `make grade-views`, and sign it off with
`signoff/doppler_tracker_grade.toml` and `make grade-checks`. Its database
rebuilds byte for byte against its full hash in `signoff/routed.sha256`
(runs r22 and r24). Its targets table, cases and open points are in its
notes, [doc/releases/release_1v5.rst](doc/releases/release_1v5.rst).

## Release 1.4

Release 1.4 is release 1.3's function on a new layout that draws less power,
110.0 mW on the workload against 147.5 mW (run r19). Release 1.9 replaces
it. Build it with `make power-views`, and sign it off with
`signoff/doppler_tracker_power.toml` and `make power-checks`. `make
signoff` holds its database to its full hash. It misses the same two loop
targets as release 1.3. Its notes are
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
| 1.10 | `build/gradereset/pnr/views/` |
| 1.9 | `build/powerreset/pnr/views/` |
| 1.8 | `build/stationreset/pnr/views/` |
| 1.7 | `build/sramclock/pnr/views/` |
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
| `doppler_tracker.lef` | Abstract: outline, pins, met1 to met4 obstructed, met5 supply straps as pins; pins and obstructions equal in releases 1.0 to 1.5, 1.9 and 1.10; release 1.6 has its own outline and pin positions, with each pin on release 1.5's edge and in its order, and those of releases 1.7 and 1.8 equal release 1.6's |
| `doppler_tracker.v`, `doppler_tracker.power.v` | Routed netlist without and with supply ports |
| `doppler_tracker.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` | Liberty timing models |
| `doppler_tracker.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` | Parasitics, extracted as the sign-off command extracts |
| `doppler_tracker.func.sdc`, `doppler_tracker.shift.sdc` | Constraints of each mode as the block was timed |
| `doppler_tracker.spares.csv` | Releases 1.2 to 1.10: each spare's name, type, group and place, and in 1.3, 1.8, 1.9 and 1.10 the output nets of each used spare |
| `flow/approved_cells.py` | The script that builds the restricted cell views (`make cells`) |

The integration notes ([doc/integration.rst](doc/integration.rst)) tell you
what changed in each release, where the spares are, which masks releases
1.3 and 1.7 to 1.10 change and how to ask for a metal-only fix. They also tell you how to place,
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
| `make ci` | The test command (749 s from a clean clone of commit 3009318 with an empty HOME and an emptied environment, run r33). Bench, coverage and mutants through the sign-off command, the ring reset bench among them, the bench of releases 1.1 to 1.10, synthesis, placement, the floorplan and placed-design checks, the early sign-off, equivalence of the placed netlist, release 1.6's placement with its floorplan, constraint and early sign-off checks, the lock, design and bench checks of releases 1.7 to 1.10, and the bad-input demonstrations of the project's own checks. `.ci/run` calls it with `THREADS=8`. |
| `make signoff` | Rebuilds every release from a clean checkout on 8 threads a build: release 1.0 to 1.3 in one chain beside the whole flows of 1.4 and of 1.5 with 1.10 after it, then 1.6 with its ECOs 1.7 and 1.8, and 1.9, once those two have ended. It holds the routed databases of 1.0 to 1.8 to their full hashes (`signoff/routed.sha256`, with a run that shows a changed hash failing). Then it signs off releases 1.9, 1.10 and 1.8 at the release bars, two at a time, and runs their own checks (floorplan with the spare set, scan shift, reset X, clock insertion and skew, hold-buffer share, approved cells, timing models against the block, abstract, port arrival, model arcs and masks against the base release, parasitics against sign-off's, SRAM budget, the core reset window and order, and for 1.8 the SRAM clock pins) and the proof of their routed netlists against the RTL. Its earlier form, with releases 1.5 and 1.8, passed from a clean clone of commit 2a6c880 in 120 minutes (run r30); the present form has not been run from a clean clone. `SIGNOFF_FLAGS=--record` records the figures of a changed layout in a run of its own. |
| `make signoff-all` | As `make signoff`, but signs off all eleven releases at the release bars, two at a time, with every release's own checks and the analyses on release 1.0's layout. It has never run in full. Its first full run, more than three hours, is left for a session of its own with the machine to itself. |
| `make bench` | The testbench alone, through the sign-off command |

The notes of each release list its build and check commands, and those of
releases 1.0, 1.1 and 1.3 the loop-figure commands.
`build/` holds every result and is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `doppler_tracker.sv` is the top |
| `eco/` | Patches of the later releases, which `make` applies in order to a copy: release 1.1's RTL, model and test patches, on which release 1.2 builds, release 1.3's (`metal_*.patch`), release 1.4's (`power_rtl.patch`) and release 1.8's (`stationreset_rtl.patch`, which releases 1.9 and 1.10 share), each with the design description of its patched copy, and release 1.5's design description (`grade_design.json`), whose RTL is release 1.4's and which releases 1.6 and 1.7 share |
| `tb/`, `model/`, `tests/` | Testbench (`doppler_tracker_tb.sv`) and the ring reset bench (`ring_reset_tb.sv`), bit-exact reference model with its loop-figure script, the cases that the model generates, and the scripts of the releases' own cases (`bypass_cases.py`, `power_cases.py`, `grade_cases.py`, `station_reset_cases.py`) |
| `constraints/` | `func.sdc` and `shift.sdc`, and `station_reset.sdc` of releases 1.8 to 1.10, which their sign-off and views read after them |
| `flow/` | Make-driven Tcl stages, Python for floorplan, pins, approved cells, supply feed points, the spare plan (`spares.toml`, `spare_plan.py`), the metal-only fix (`metal_fix.toml`, `metal_fix.py`, `metal_eco.tcl`) the SRAM clock ECO (`sram_clock_eco.tcl`, `sramclock.mk`) and the station fix of releases 1.8, 1.9 and 1.10 (`station_reset_gates.toml`, `station_reset_fix.toml`, `station_reset_fix_1v9.toml`, `station_reset_fix_1v10.toml`, `stationreset.mk`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of the releases and the power modes, the locked limits (the block's and the compact outline's), the supply feed points of releases 1.0 to 1.5, 1.9 and 1.10 and of releases 1.6 to 1.8, the frozen tables of releases 1.1 and 1.3, the routed databases' hashes, and `pending` |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes, carrier loop figures, and the notes of each release (`releases/`) |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
