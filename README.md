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
compact die of 2,828 um x 1,414 um (release 1.8, which replaces releases 1.6
and 1.7).
Each is one flat level on sky130hd with the approved cell subset, 43,000 to
47,000 placed cells and ten `sky130_sram_1kbyte_1rw1r_32x256_8`.

![Routed layout of release 1.8: lane 0's SRAMs along the north edge, lane 1's along the south edge, the logic band between them](doc/images/layout.png)

## Release 1.8, the compact 100 MHz grade

Release 1.8 is release 1.7 with ring stations that see a core reset within
15 ns, as a drop-in for release 1.7: the same abstract (the LEF is byte for
byte release 1.7's), pins, placement, clock tree, port timing, SRAM timing
budget and grid. In release 1.7 a station saw a core reset only through its
`core_running` synchronizer, so for two to three `ring_clk` edges after
`rst_n` fell it could answer a write OK and drop it, or serve a held word
fetched before the reset. In release 1.8 the core reset also clears that
synchronizer while `test_mode` is 0, and a station answers ERROR at every
`ring_clk` edge 15 ns or more after `rst_n` falls (plan, Release 1.8, core
reset at the ring stations). The change is metal-only on release 1.7's routed
database: an `o21ai_2` and an `inv_2` of the spare set beside each station
drive the synchronizer's resets (`flow/station_reset_fix.toml`).

The figures come from sign-off with `--record` and the project's own checks
on the project's layout (run r29). `make signoff` from a clean clone of
commit 2a6c880 rebuilt the same database, held releases 1.0 to 1.7 to their
full hashes and gave SIGNOFF PASS for releases 1.5 and 1.8 (run r30). Power, drop and every SRAM figure are
estimates, because the SRAMs have a typical view only.

| Target | Limit | Measured |
|---|---|---|
| Station answers in a core reset (bench case `reset_station`, all three stations, byte 3 at each ring edge from 3 before to 3 after the fall) | OK before the fall, ERROR at every edge 15 ns or more after it, registers at reset values after the sweep | passes on the RTL and the routed netlist; release 1.7's RTL fails it (sign-off's fault run) |
| Core reset window at the stations, own check (`make stationreset-window`) | <= 15 ns at ss | 13.284 ns at ss, 7.102 ns at tt, 4.612 ns at ff |
| Core reset into the stations in `func` | recovery within one core period | +2.205 ns at ss |
| Order of the clear at each station's answer and word registers, own check (`make stationreset-order`) | answer first, by 5% of both paths after the synchronizer | 0.388 ns (0.137 needed) at ss, 0.138 ns (0.044 needed) at ff |
| Die, held by the frozen outline and the floorplan check | release 1.7's | 2,828 um x 1,414 um, 3,998,792 um2 |
| Core clock | period <= 10.0 ns | 10.0 ns |
| Setup at ss 1.60 V 100 C, 0.4 ns uncertainty | slack >= 0 in `func` and `shift` | +0.322 ns worst |
| Hold at ss and ff, 50 ps uncertainty | slack >= 0 | +0.053 ns worst |
| Throughput and carrier loop (bench at 10 ns) | >= 200 Msps, loop exactly 17 cycles | 200 Msps, 17 cycles |
| Clock insertion and skew at ss over every sink, SRAM pins included | <= 3.5 ns, <= 0.6 ns | clk 2.545 to 2.851 ns, skew 0.306 ns |
| Flop clock-pin slew at tt (sign-off's figure) and SRAM clock-pin slew at tt (own check) | <= 150 ps | 138.7 ps and 143.6 ps, as release 1.7 |
| Hold buffers | < 8% of cell area | 0.67% |
| Static drop on the workload (sign-off) | <= 3% per rail | 0.46% |
| Abstract against release 1.7 | equal | byte for byte |
| Port registers' mean clock arrival against release 1.7 | within 50 ps at ss and ff | +0.3 ps and 0.0 ps |
| Timing models' arcs against release 1.7 | within 50 ps at ss, tt and ff | 3.8 ps worst (`ring_clk` minimum period) |
| SRAM timing budget and duty-cycle window | release 1.7's, high phase 18% to 72% | read paths allow 72.07%, pulse widths 17.5%, in both releases |
| Power on the workload, tt | none set | 144.0 mW, as release 1.7 |
| Size of the change | metal only, no cell added, removed, resized or moved | 6 spares used, 25 nets rerouted, 9 mask layers changed (`li1`, `mcon`, met1 to met4 and their vias) |
| Routed netlist against RTL, own run | every point proved | 716 of 716 compare points |

Build it with `make stationreset-views`. Sign it off with `signoff run
signoff/doppler_tracker_stationreset.toml` and the project's own checks, `make
stationreset-checks stationreset-spef-check stationreset-equivalence-final`.

What is open in release 1.8:

- Releases 1.0 to 1.7, the 80 MHz grade (1.4) and the 100 MHz grade in
  release 1.0's outline (1.5) among them, keep the old station behaviour.
  Only release 1.8 has the fix.
- When the clear meets the byte-3 edge of a read of the held word, the
  station could answer OK without the word if its answer register took the
  old view and its word registers the new one. Only the layout's path order
  prevents it, by 0.388 ns at ss and 0.138 ns at ff, which a new own check
  holds (`make stationreset-order`, design review R18-5). The clear's effect
  on each station's registers is a reset-domain crossing, which sign-off does
  not judge (R18-4).
- The case `reset_station` holds at 10 ns without ring gaps only, and the
  bench runs without delays, so the 15 ns window rests on the own timing check
  alone.
- Release 1.7's open points stand: lane 1's `cfg` `clk1` at 143.6 ps, SRAM
  clock transitions beyond the SRAM view's tables, about 7 ps of room in the
  72% high phase, the relief registers 40 and 42 ps later at ss (R17-1).
- `make signoff-all` has not been run in full; with nine releases it runs in
  a session of its own.
- As for releases 1.4 to 1.7, `loop_lock_time` and `loop_acquisition` stand
  in `signoff/pending`, and the four mutants that survive in every release
  survive here too.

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
| `doppler_tracker.lef` | Abstract: outline, pins, met1 to met4 obstructed, met5 supply straps as pins; pins and obstructions equal in releases 1.0 to 1.5; release 1.6 has its own outline and pin positions, with each pin on release 1.5's edge and in its order, and those of releases 1.7 and 1.8 equal release 1.6's |
| `doppler_tracker.v`, `doppler_tracker.power.v` | Routed netlist without and with supply ports |
| `doppler_tracker.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` | Liberty timing models |
| `doppler_tracker.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` | Parasitics, extracted as the sign-off command extracts |
| `doppler_tracker.func.sdc`, `doppler_tracker.shift.sdc` | Constraints of each mode as the block was timed |
| `doppler_tracker.spares.csv` | Releases 1.2 to 1.8: each spare's name, type, group and place, and in 1.3 and 1.8 the output nets of each used spare |
| `flow/approved_cells.py` | The script that builds the restricted cell views (`make cells`) |

The integration notes ([doc/integration.rst](doc/integration.rst)) tell you
what changed in each release, where the spares are, which masks releases
1.3, 1.7 and 1.8 change and how to ask for a metal-only fix. They also tell you how to place,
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
| `make ci` | The test command (1,084 s from a clean clone of commit e4179d4 with an empty HOME and an emptied environment, and 964 s from 2a6c880, run r30). Bench, coverage and mutants through the sign-off command, the bench of releases 1.1 to 1.8, synthesis, placement, the floorplan and placed-design checks, the early sign-off, equivalence of the placed netlist, release 1.6's placement with its floorplan, constraint and early sign-off checks, the lock, design and bench checks of releases 1.7 and 1.8, and the bad-input demonstrations of the project's own checks. `.ci/run` calls it with `THREADS=8`. |
| `make signoff` | Rebuilds every release from a clean checkout on 8 threads a build: release 1.0 to 1.3 in one chain beside the whole flows of 1.4 and 1.5, then 1.6 and its ECOs 1.7 and 1.8 once those two have ended. It holds the routed databases of 1.0 to 1.7 to their full hashes (`signoff/routed.sha256`, with a run that shows a changed hash failing). Then it signs off releases 1.5 and 1.8 at the release bars side by side, and runs their own checks (floorplan with the spare set, scan shift, reset X, clock insertion and skew, hold-buffer share, approved cells, timing models against the block, abstract against the earlier release, parasitics against sign-off's, port arrival, SRAM budget, and for 1.8 the SRAM clock pins, the model arcs, the core reset window and the masks against 1.7) and the proof of their routed netlists against the RTL. A full run from a clean clone of commit 2a6c880 gave SIGNOFF PASS for releases 1.5 and 1.8 and held 1.0 to 1.7 to their hashes (run r30: builds 34 minutes, sign-offs 48, own checks 38, 120 minutes in all). `SIGNOFF_FLAGS=--record` records the figures of a changed layout in a run of its own. |
| `make signoff-all` | As `make signoff`, but signs off all nine releases at the release bars, two at a time, with every release's own checks and the analyses on release 1.0's layout. It has never run in full. Its first full run, more than three hours, is left for a session of its own with the machine to itself. |
| `make bench` | The testbench alone, through the sign-off command |

The notes of each release list its build and check commands, and those of
releases 1.0, 1.1 and 1.3 the loop-figure commands.
`build/` holds every result and is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `doppler_tracker.sv` is the top |
| `eco/` | Patches of the later releases, which `make` applies in order to a copy: release 1.1's RTL, model and test patches, on which release 1.2 builds, release 1.3's (`metal_*.patch`), release 1.4's (`power_rtl.patch`) and release 1.8's (`stationreset_rtl.patch`), each with the design description of its patched copy, and release 1.5's design description (`grade_design.json`), whose RTL is release 1.4's and which releases 1.6 and 1.7 share |
| `tb/`, `model/`, `tests/` | Testbench, bit-exact reference model with its loop-figure script, the cases that the model generates, and the scripts of the releases' own cases (`bypass_cases.py`, `power_cases.py`, `grade_cases.py`, `station_reset_cases.py`) |
| `constraints/` | `func.sdc` and `shift.sdc`, and release 1.8's `station_reset.sdc`, which its sign-off and views read after them |
| `flow/` | Make-driven Tcl stages, Python for floorplan, pins, approved cells, supply feed points, the spare plan (`spares.toml`, `spare_plan.py`), the metal-only fix (`metal_fix.toml`, `metal_fix.py`, `metal_eco.tcl`) the SRAM clock ECO (`sram_clock_eco.tcl`, `sramclock.mk`) and release 1.8's mapping (`station_reset_fix.toml`, `stationreset.mk`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of the releases and the power modes, the locked limits (the block's and the compact outline's), the supply feed points of releases 1.0 to 1.5 and of releases 1.6 to 1.8, the frozen tables of releases 1.1 and 1.3, the routed databases' hashes, and `pending` |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes, carrier loop figures, and the notes of each release (`releases/`) |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
