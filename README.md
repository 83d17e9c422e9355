# doppler_tracker, release 1.4

`doppler_tracker` is the multicarrier Doppler-tracking front end of a LEO
gateway demodulator. It sits between the channelizer and the symbol
demodulators and tracks up to 256 carriers on each of the channelizer's two
lanes, one sample per lane per cycle of the 80 MHz core clock (160 Msps in
all). For every sample a lane reads the carrier's state from its SRAMs,
derotates the sample with the carrier's NCO, measures phase and frequency
error with two pipelined CORDICs, runs a second-order PLL with FLL assist and
beacon aiding, and writes the state back. A register ring on its own 20 MHz
clock configures the carriers and reads their status.

The block is one flat level on sky130hd with the approved cell subset, about
43,000 placed cells and ten `sky130_sram_1kbyte_1rw1r_32x256_8`, on a
die of 3,298 um x 1,649 um.

![Routed layout of release 1.4: lane 0's SRAMs along the north edge, lane 1's along the south edge, the logic band between them](doc/images/layout.png)

## Release 1.4

Release 1.4 is release 1.3's function on a new layout that draws less power.
Its ports, pins, abstract, port budgets, registers and programming are
release 1.3's, and every mask is new. Sign-off's power of release 1.3 on the
sustained workload, 147.5 mW, is 70.9 mW of SRAMs and 76.6 mW of logic, of
which 58 mW toggle on every clock edge: 27.2 mW in the clock network and
30.9 mW at the flops' clock pins (plan, Release 1.4 power). Two measures
were taken. Each lane's gate now also waits for a sample between the state
read and the write-back, so an idle lane's pipeline and state SRAMs stop, and
nine groups of registers of each lane that hold their value (configuration,
monitor and register copies, 383 flops) get gates of their own, opened by
`scan_en` in shift. The carrier loop stays at 17 cycles.

The layout is a full flow from synthesis to GDS in `build/power` (`make
power-views`), with release 1.0's outline, pins, SRAM placement and grid, and
release 1.2's spare set placed with the logic before the clock tree. Its
sign-off configuration is `signoff/doppler_tracker_power.toml`, with a frozen
table against release 1.3's layout that keeps ports, pins, pin order and
outline, and the power goal.

| Mode, tt, sign-off's power check (`make power-modes`) | Release 1.3 | Release 1.4 |
|---|---|---|
| Sustained workload, whole run (sign-off's `power_mw`) | 147.5 mW (logic 76.6) | 110.0 mW (logic 53.4) |
| Both lanes at full load | 175.0 mW (logic 103.9) | 171.9 mW (logic 100.9) |
| Both lanes enabled, no samples | 129.0 mW (logic 58.2) | 67.0 mW (logic 20.8) |
| Lane 0 disabled, lane 1 at full load | 124.2 mW (logic 65.5) | 121.2 mW (logic 62.5) |
| Both lanes disabled, clock running | 73.8 mW (logic 27.5) | 70.8 mW (logic 24.5) |

Use the full-load figure for a supply budget. The workload spends 59.8% of
its run without samples, where the first measure saves most, and the register
groups save about 3 mW in every mode.

## Targets and results of release 1.4

The figures come from `signoff run signoff/doppler_tracker_power.toml
--record` in the project on commit f505733, its own checks (`make
power-checks`) and the power modes on the same layout (run r19). `make
signoff` from a clean clone of commit 44de6e2 rebuilt the same database
(SHA-256 1250294fc1a6ff3e) and gave SIGNOFF PASS for releases 1.0, 1.1, 1.3
and 1.4 at the release bars. Release 1.2's routing check was killed there for
memory with three sign-offs side by side, and passed when run again alone
(run r19).

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| Power on the sustained workload, tt | <= 135 mW, logic <= 64 mW | 110.0 mW, logic 53.4 mW (1.3: 147.5 and 76.6) | sign-off `power`, `goals` |
| Power at full load, tt | none set | 171.9 mW (1.3: 175.0) | `make power-modes` |
| Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty | slack >= 0 in `func` and `shift` | +0.619 ns worst (1.3: +0.150 ns) | sign-off `slack` |
| Hold at ss and ff, 50 ps uncertainty | slack >= 0 | +0.041 ns worst (shift at ff) | sign-off `slack` |
| Clock insertion delay and skew at ss, SRAM clock pins included | <= 3.5 ns, <= 0.6 ns | clk 2.611 to 2.819 ns, skew 0.207 ns; ring_clk 1.983 to 2.002 ns | `scripts/clock_report.tcl` |
| Mean clock arrival at the 156 port registers against release 1.3 | within 50 ps at ss and ff | +36 ps at ss, +19 ps at ff | `make power-port-arrival` |
| Clock-pin slew at tt | <= 150 ps | 137.9 ps | sign-off `clocks` |
| Hold buffers | < 8% of cell area | 0.57% (758 buffers) | `scripts/hold_share.tcl` |
| Static drop | <= 3% per rail | VDD 0.39%, VSS 0.38% at the workload's power; about 0.61% scaled to full load | sign-off `ir` |
| Instances outside the approved list | none | none | `scripts/check_cells.py` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| Routed netlist equal to release 1.4's RTL | proved | sign-off: equal, with 112 of 30,101 points on 20,000 random cycles; own run: 662 of 662 compare points proved from reset (outputs and SRAM inputs, registers free) | sign-off `equiv`, `rtl`; `make power-equivalence-final` |
| Frozen against release 1.3 | ports, pins, pin order, outline | kept | sign-off `frozen` |
| Locked bench on RTL and netlists | passes | 12 runs pass; 160 Msps, loop 17 cycles | sign-off `bench`, `gatesim` |
| Coverage of lines and branches | >= 90% | 99.7% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (with the lane 0 bypass case) | sign-off `mutants` |
| Spare set against the plan | counts, ties, open outputs, distances | 26 groups, 580 spares and 77 tie cells, all pass | `scripts/check_floorplan.py` |
| Outline, 2:1 die, floorplan and scan targets | as release 1.0 | 3,298 x 1,649 um, all pass; 107 gate cells on `scan_en` counted apart | `scripts/check_floorplan.py` |
| Scan chains shift | every chain | 8 chains (1,326 to 1,327 on clk, 473 on ring_clk), 70 free spare flops outside | `tb/scan_shift_tb.sv` |
| No unknown control output after reset | none | none, RTL and routed netlist | `tb/reset_xcheck_tb.sv` |
| Timing models against the routed block | within 50 ps or explained | within 0.05 ns at ss and ff; the shifted-arc fault fails | `flow/views_check.tcl` |
| Views' parasitics against sign-off's | within 2% per corner | 0.00% at ss, tt and ff | `scripts/compare_spef.py` |
| Abstract against release 1.0's | pins and obstructions equal | 186 pins and 7 obstruction shapes equal; antenna figures of 156 pins differ | `scripts/compare_lef.py` |

What is open for release 1.4:

- Full-load power falls by only 3.0 mW (1.7%). The larger saving is in the
  lanes' idle time. Fewer, larger leaf clusters and smaller branch inverters
  would save about 3 mW more at full load, but release 1.3's clock-pin slew
  left no room and each tree change moves the port-register arrival. Neither
  was tried.
- `loop_lock_time` and `loop_acquisition` stand in `signoff/pending` as for
  release 1.3, because the function is the same.
- `make signoff` ran out of memory with three sign-offs side by side in run
  r19, as four did in run r18. It now runs two at a time, which no full run
  has yet repeated.

## Release 1.3

Release 1.3 fixes how a narrow loop acquires at low SNR (design review DR-26)
as a metal-only change of release 1.2's routed layout. In releases 1.1 and
1.2 a carrier's FLL runs until its lock is declared, after the longer run of
hits that the bound on the frequency error needs, and at low SNR its noise
moves the NCO frequency further than a narrow PLL holds. In release 1.3 the
FLL stops once the lock accumulator reaches 3072 >> s, release 1.0's point,
and runs again whenever it falls below. The declaration is release 1.1's. The
sweep of run r16 (`model/loop_figures.py --case acquire`) reproduced DR-26 on
the project's model. At kp = 10 and 8 dB one-slot carriers held lock in 22%
of runs under release 1.1 and in 100% under 1.0 and 1.3.

The fix uses 60 of release 1.2's spares, 29 or 31 a lane
([spares used, in white](doc/images/spares_used.png)). It moves, adds,
removes or resizes no cell and keeps the fill. Only li1, mcon and met1 to
met4 with their vias change, so the chip team orders those masks. `make
metal-finish` connects the spares on release 1.2's routed database from the
mapping in `flow/metal_fix.toml`, routes the 122 changed nets incrementally
and writes the GDS. The sign-off configuration is
`signoff/doppler_tracker_metal.toml`, with a frozen table against release
1.2's layout that keeps ports, pins, pin order, outline, placement, base
layers and clock tree and holds met5 and via4.

## Targets and results of release 1.3

The figures come from `signoff run signoff/doppler_tracker_metal.toml
--record` in the project on commit 2e0024e, with its faults run again after
the copies were given the large case files, and the own checks of `make
metal-checks` on the same layout (run r17). `make signoff` from a clean clone
of commit 3256294 repeated them at the release bars with the same layout and
figures, and gave SIGNOFF PASS (run r18). Slack and drop are the sign-off
command's, with extracted parasitics, 5% OCV and 10% on the SRAMs'
typical-only view, so every path through an SRAM is an estimate.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty | slack >= 0 in `func` and `shift` | +0.150 ns worst (1.2: +0.174 ns) | sign-off `slack` |
| Hold at ss and ff, 50 ps uncertainty | slack >= 0 | +0.065 ns worst | sign-off `slack` |
| Clock insertion delay and skew at ss, SRAM clock pins included | <= 3.5 ns, <= 0.6 ns | clk 2.587 to 2.798 ns, skew 0.211 ns; ring_clk 1.919 ns, 0.021 ns; 68 free spare flops on tie cells | `scripts/clock_report.tcl` |
| Clock-pin slew at tt | <= 150 ps | 147.7 ps, as 1.2; the two leaves that take a spare flop 106 and 111 ps | sign-off `clocks`, `make metal-report` |
| Hold buffers | < 8% of cell area | 0.44% | `scripts/hold_share.tcl` |
| Static drop, SRAMs at 4 mW | <= 3% per rail | VDD 0.52%, VSS 0.52% (as 1.2) | sign-off `ir` |
| Instances outside the approved list | none | none | `scripts/check_cells.py` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| Routed netlist equal to release 1.3's RTL and resynthesized netlist | proved | sign-off: equal, with about 112 of 30,000 points (bits of `cross_minus`) on 20,000 random cycles, not proved; own run (r19): 662 of 662 compare points proved from reset | sign-off `equiv`, `rtl`; `make metal-equivalence-final` |
| Frozen against release 1.2 | ports, pins, pin order, outline, placement, base layers and clock tree kept; met5 and via4 held | kept and held; the two spare flops excepted as new clock sinks | sign-off `frozen` |
| Size of the change (plan) | no cell added, removed, resized or moved; nets rerouted <= 250 | 0, 0, 0, 0; 134 nets rerouted | sign-off `goals` |
| Masks that change | listed | li1, mcon, met1, via, met2, via2, met3, via3, met4 | `make metal-masks` |
| Spare set against the plan, used spares against the mapping | counts, ties, open outputs of free spares, each used spare driving its nets | 26 groups, 60 spares used, all pass; fails on release 1.2's layout, where they are still tied | `scripts/check_floorplan.py` |
| Outline, 2:1 die, floorplan and scan targets | as release 1.0 | 3,298 x 1,649 um, all pass | `scripts/check_floorplan.py` |
| Scan chains shift | every chain, with the new flops | 8 chains (1,318 to 1,331 on clk, 473 on ring_clk), the two used spare flops in chains 5 and 6, 68 free spare flops outside | `tb/scan_shift_tb.sv` |
| No unknown control output after reset | none | none, RTL and routed netlist | `tb/reset_xcheck_tb.sv` |
| Timing models against the routed block | within 50 ps or explained | within 0.05 ns at ss and ff; the shifted-arc fault fails | `flow/views_check.tcl` |
| Views' parasitics against sign-off's | within 2% per corner | 0.00% at ss, tt and ff | `scripts/compare_spef.py` |
| Abstract against release 1.0's | pins and obstructions equal | 186 pins and 7 obstruction shapes equal | `scripts/compare_lef.py` |
| New bench case fails on release 1.1's and 1.0's RTL | fails | fails in the `acquire` part of the `acquire,lock` run (lock tally 12 and 10 of 27 and 26 on 1.1's RTL, 28 and 29 on 1.0's) | sign-off `faults` |
| Coverage of lines and branches | >= 90% | 99.7% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Acquisition against SNR, kp 5 to 10, 4 to 12 dB | no point below 1.0 beyond the 95% interval | **missed** at kp 10, 6 dB, one slot (14% against 34%) and kp 6 and 7 at 5 dB (0 against 6 to 9%), where every 1.0 run loses its lock again; equal elsewhere; 1.1 was below at eleven points | `model/loop_figures.py --case acquire` |
| Frequency error at lock declaration | within 0.123 * 2^-kp (kp 6 to 10) | at most 0.53 of it, 792 worst cases | `model/loop_figures.py --case bound` |
| No lock lost after the first declaration, loop figures | none | none with kp of 6 and above | `model/loop_figures.py` |
| Lock times of the loop figures | within 10% of 1.0's | **missed**: up to 43% later at one slot, up to 174% for eight slots at 7 dB | `model/loop_figures.py` |

Power on the sustained workload is 147.5 mW at the typical corner, an
estimate because the SRAMs have a typical view only. Sign-off counts each
SRAM at its view's own 3.09 mW plus the specification's 4 mW, so 70.9 mW
are SRAMs and 76.6 mW logic.

## Release 1.2

Release 1.2 is release 1.1 with 580 spare cells and 77 tie cells added to its
routed layout, so that a later fix of the loop can be made in the metal and
via masks alone. It changes no function, register, port, pin or timing
budget. The spares sit in 26 groups: the densest at each lane's lock detector
update stage, loop filter and NCO and at the beacon estimator, sparser ones at
the ring stations and on a grid over the logic band
([placement picture with the spares marked](doc/images/spares.png)). Every
spare input is tied to a tie cell of its group and every output is open. The
plan (Release 1.2 spare cells) derives the set from a candidate fix of the
lock hand-over (design review DR-26), and the integration notes say how to
ask for a metal-only fix.

`make spare-finish` places the spares in free sites of release 1.1's routed
database with every start cell locked, routes the tie nets incrementally, and
runs the release's timing ECO stage and finish. The build writes the spare
map beside the views (`doppler_tracker.spares.csv`). The sign-off
configuration is `signoff/doppler_tracker_spare.toml`, with a frozen table
against release 1.1's layout.

## Targets and results of release 1.2

The figures come from `signoff run signoff/doppler_tracker_spare.toml
--record` in the project on commit 6086ef3 and the own checks of `make
spare-checks` on the same layout (run r14). `make signoff` from a clean clone
of commit 9ae1b58 repeated them at the release bars with the same layout and
figures (run r15). Slack and drop are the sign-off command's, with extracted
parasitics, 5% OCV and 10% on the SRAMs' typical-only view, so every path
through an SRAM is an estimate.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty | slack >= 0 in `func` and `shift` | +0.174 ns worst (1.1: +0.159 ns) | sign-off `slack` |
| Hold at ss and ff, 50 ps uncertainty | slack >= 0 | +0.065 ns worst | sign-off `slack` |
| Clock insertion delay and skew at ss, SRAM clock pins included | <= 3.5 ns, <= 0.6 ns | clk 2.587 to 2.798 ns, skew 0.211 ns; ring_clk 1.919 ns, 0.021 ns; 70 spare flops on tie cells | `scripts/clock_report.tcl` |
| Clock-pin slew at tt | <= 150 ps | 147.7 ps | sign-off `clocks` |
| Hold buffers | < 8% of cell area | 0.44% | `scripts/hold_share.tcl` |
| Static drop, SRAMs at 4 mW | <= 3% per rail | VDD 0.52%, VSS 0.52% (as 1.1) | sign-off `ir` |
| Instances outside the approved list | none | none | `scripts/check_cells.py` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| Routed netlist equal to release 1.1's patched RTL and netlist | proved | sign-off: equal, with 111 of 30,083 points on 20,000 random cycles, not proved; own run (r19): 662 of 662 compare points proved from reset | sign-off `equiv`, `rtl`; `make spare-equivalence-final` |
| Frozen against release 1.1 | ports, pins, pin order, outline, placement, logic and clock tree kept | kept; spares and ties listed as `spare_*` | sign-off `frozen` |
| Size of the change (plan) | added <= 670, removed 0, resized 0, nets rerouted <= 400 | 658 added (657 spare and tie cells, 1 buffer), 0 removed, 0 resized, 368 nets rerouted | sign-off `goals` |
| Spare set against the plan | counts, ties, open outputs, reach, no spare in an SRAM face strip | 26 groups, 657 cells, 1,411 tied inputs, all pass | `scripts/check_floorplan.py` |
| Outline, 2:1 die, floorplan and scan targets | as release 1.0 | 3,298 x 1,649 um, all pass | `scripts/check_floorplan.py` |
| Scan chains shift | every chain | 8 chains (1,318 to 1,331 on clk, 473 on ring_clk), 70 spare flops outside | `tb/scan_shift_tb.sv` |
| No unknown control output after reset | none | none, RTL and routed netlist | `tb/reset_xcheck_tb.sv` |
| Timing models against the routed block | within 50 ps or explained | inputs within 2 ps, outputs lower by the CRPR credit | `flow/views_check.tcl` |
| Views' parasitics against sign-off's | within 2% per corner | 0.00% at ss, tt and ff | `scripts/compare_spef.py` |
| Abstract against release 1.0's | pins and obstructions equal | 186 pins and 7 obstruction shapes equal | `scripts/compare_lef.py` |
| Spare area and leakage (plan) | stated | 6,902 um2 (1.17% of cells); 2.7 nW at tt, 3.6 uW at ss (about 1%) | `make spare-summary` |

Power on the sustained workload is 147.4 mW at the typical corner, an
estimate because the SRAMs have a typical view only. Sign-off counts each
SRAM at its view's own 3.09 mW plus the specification's 4 mW, so 70.9 mW
are SRAMs and 76.5 mW logic.

Release 1.2 keeps release 1.1's function, so release 1.1's loop figures and
its listed miss (below) hold for it unchanged. Build it with `make
spare-finish`.

## Release 1.1

Release 1.1 is a functional ECO of release 1.0's routed layout. Its lock
detector declares lock only after 96 * 2^(kp - 5) hits in a row for loops
with kp of 6 to 10, so that lock comes within the PLL's hold-in range: the
frequency error at the declaration is at most 0.123 * 2^-kp cycle per sample
(150 Hz at kp = 8 for one slot), and no carrier of the loop figures loses its
lock after the declaration. In release 1.0 narrow loops were declared locked
with up to 480 Hz left and lost their lock up to 15 times. The interface
(Carriers, Loop gains) gives the gain rows for which this holds, and the
integration notes list what changes for the chip top. Ports, registers,
outline, pins and abstract are those of release 1.0.

The RTL change and the model and test changes are patches in [eco/](eco/),
which `make eco-source` applies to a copy. `make eco-finish` synthesizes the
patched RTL with the release's settings, brings the changed registers' cones
into release 1.0's routed database, places the new cells with every other cell
fixed, routes incrementally and runs the release's timing ECO stage and
finish. The sign-off configuration is `signoff/doppler_tracker_eco.toml`, with
a frozen table against release 1.0's layout.

## Targets and results of release 1.1

The figures come from `signoff run signoff/doppler_tracker_eco.toml --record`
in the project on commit 850c3b1 (run r11), repeated at the release bars from
a clean clone of commit e7b1455 with the same figures (run r13), the own checks of
`make eco-checks` (runs r11 and r12) and the loop figures (run r10). Slack and
drop are the sign-off command's, with extracted parasitics, 5% OCV and 10% on
the SRAMs' typical-only view, so every path through an SRAM is an estimate.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty | slack >= 0 in `func` and `shift` | +0.159 ns worst | sign-off `slack` |
| Hold at ss and ff, 50 ps uncertainty | slack >= 0 | +0.065 ns worst | sign-off `slack` |
| Clock insertion delay and skew at ss, SRAM clock pins included | <= 3.5 ns, <= 0.6 ns | clk 2.587 to 2.798 ns, skew 0.211 ns; ring_clk 1.919 ns, 0.021 ns | `scripts/clock_report.tcl` |
| Clock-pin slew at tt | <= 150 ps | 147.7 ps | sign-off `clocks` |
| Hold buffers | < 8% of cell area | 0.44% | `scripts/hold_share.tcl` |
| Static drop, SRAMs at 4 mW | <= 3% per rail | VDD 0.52%, VSS 0.52% | sign-off `ir` |
| Instances outside the approved list | none | none | `scripts/check_cells.py` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| Routed netlist equal to the patched RTL's netlist | proved | sign-off: equal, with about 112 of 30,000 points on 20,000 random cycles, not proved; own run (r19): 662 of 662 compare points proved from reset | sign-off `equiv`, `rtl`; `make eco-equivalence-final` |
| Outline, 2:1 die, floorplan and scan targets | as release 1.0 | 3,298 x 1,649 um, all pass | `scripts/check_floorplan.py` |
| Frozen against release 1.0 | ports, pins, pin order, outline, placement and clock tree kept | kept; 75 removed cells and 54 new registers listed | sign-off `frozen` |
| Patch size | added <= 250, removed <= 75, resized <= 20, nets rerouted <= 700 | 236, 75, 0, 580 | sign-off `goals` |
| Scan chains shift | every chain | 8 chains (1,318 to 1,331 on clk, 473 on ring_clk) | `tb/scan_shift_tb.sv` |
| No unknown control output after reset | none | none, RTL and routed netlist | `tb/reset_xcheck_tb.sv` |
| Timing models against the routed block | within 50 ps or explained | inputs within 2 ps, outputs lower by the CRPR credit | `flow/views_check.tcl` |
| Views' parasitics against sign-off's | within 2% per corner | 0.00% at ss, tt and ff | `scripts/compare_spef.py` |
| Abstract against release 1.0's | pins and obstructions equal | 186 pins and 7 obstruction shapes equal | `scripts/compare_lef.py` |
| Throughput, sustained workload | >= 160 Msps | 160 Msps | bench `FIGURE msps` |
| Carrier loop, read to write-back | <= 20 cycles | 17 cycles | bench `FIGURE loop_cycles` |
| New bench case fails on release 1.0's RTL | fails | fails (`lock` run) | sign-off `faults` |
| Coverage of lines and branches | >= 90% | 99.7% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Frequency error at lock declaration | within 0.123 * 2^-kp (kp 6 to 10) | at most 0.53 of it, 792 worst cases | `model/loop_figures.py --case bound` |
| No lock lost after the first declaration, gains case | none | none (1.0: up to 15) | `model/loop_figures.py --case gains` |
| Lock times of the other loop cases | within 10% of 1.0's | **missed**: up to 34% later at one slot, up to 198% for eight slots at 7 dB | `model/loop_figures.py` |
| Tracking errors of the other loop cases | within 10% of 1.0's | within 0.03 degrees and 1 Hz | `model/loop_figures.py` |

Power on the sustained workload is 147.4 mW at the typical corner, an
estimate because the SRAMs have a typical view only. Sign-off counts each
SRAM at its view's own 3.09 mW plus the specification's 4 mW, so 70.9 mW
are SRAMs and 76.5 mW logic.

## Release 1.0

Release 1.0 is commit 947f3c4, on the RTL frozen at commit 8d32be0 (tag
`v1.0`). Its RTL, model, testbench and flow stages are unchanged in later
commits, so `make finish` still rebuilds its routed database byte for byte
(run r11), and `git checkout v1.0` gives the release as it was. `make signoff`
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
| Routed netlist equal to the RTL | proved | sign-off: equal, with about 112 of 30,000 points on 20,000 random cycles, not proved; own run (r19): 662 of 662 compare points proved from reset | sign-off `equiv`, `rtl`; `make equivalence-final` |
| No unknown control output after reset | none | none, RTL and routed netlist | `tb/reset_xcheck_tb.sv` |
| Timing models against the routed block | within 50 ps or explained | inputs within 2 ps; outputs lower by the CRPR credit | `flow/views_check.tcl` |

Power on the sustained workload is 147.0 mW at the typical corner, an
estimate because the SRAMs have a typical view only. Sign-off counts each
SRAM at its view's own 3.09 mW plus the specification's 4 mW, so 70.9 mW
are SRAMs and 76.1 mW logic.

## Hand-off

`make metal-finish metal-views` builds every hand-off file of release 1.3
from a clean checkout into `build/metal/pnr/views/`, with the spare map of
the used spares beside them, and `make metal-masks` lists the masks that
change from release 1.2. `make spare-finish spare-views` builds those of
release 1.2 into `build/spare/pnr/views/`, `make eco-finish eco-views` those
of release 1.1 into `build/eco/pnr/views/`, and `make finish views` those of
release 1.0 into `build/pnr/views/`; `make signoff` builds all four. The
integration notes ([doc/integration.rst](doc/integration.rst)) tell the chip
team what changed in 1.1, 1.2 and 1.3, where the spares are, which masks
1.3 changes and how to ask for a metal-only fix, and
how to place, feed, clock, reset, test and program the block, with the SRAM
timing budget and the measured clock insertion at each corner.

| File | Content |
|---|---|
| `doppler_tracker.gds` | Routed layout merged with the cells and SRAM macros |
| `doppler_tracker.lef` | Abstract: outline, pins, met1 to met4 obstructed, met5 supply straps as pins; equal in all four releases |
| `doppler_tracker.v`, `doppler_tracker.power.v` | Routed netlist without and with supply ports |
| `doppler_tracker.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` | Liberty timing models |
| `doppler_tracker.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef` | Parasitics, extracted as the sign-off command extracts |
| `doppler_tracker.func.sdc`, `doppler_tracker.shift.sdc` | Constraints of each mode as the block was timed |
| `doppler_tracker.spares.csv` | Releases 1.2 and 1.3: each spare's name, type, group and place, and in 1.3 the output nets of each used spare |
| `flow/approved_cells.py` | The script that builds the restricted cell views (`make cells`) |

## Status

Closed:

- `make signoff` from a clean clone of commit 3256294 gave SIGNOFF PASS for
  releases 1.0, 1.1, 1.2 and 1.3 at the release bars, with nothing open in
  the sign-off command (the loop targets of the model are listed below),
  every own check passing on the four layouts, and the four routed databases
  byte-identical to the project's, those of 1.0 to 1.2 also to run r15's (run
  r18). It took 90 minutes (5,387 s): three sign-offs side by side on 5 cores
  each and the fourth after them, because four at once ran out of the
  machine's 47 GB.
- Release 1.3 (runs r16 to r18). The hand-over is specified, measured
  on the model against releases 1.0 and 1.1 (run r16), reviewed (DR-41 to
  DR-43), mapped onto 60 spares and built as a metal-only ECO: no cell added,
  removed, resized or moved, the fill kept, and only li1, mcon and met1 to
  met4 with their vias changed. The new `acquire` bench case fails on release
  1.1's and 1.0's RTL and passes on 1.3's, and release 1.1's `lock` case still
  passes. The used spares are held to the mapping, the abstract equals 1.0's
  and the views' parasitics equal sign-off's at every corner.
- Release 1.2 stays signed off at the release bars (runs r14 and r15), and so
  do release 1.1, apart from the target listed below (runs r13 and r15), and
  release 1.0 (runs r09, r13 and r15).

Open:

- **Release 1.3 is not signed off against two of its loop targets**, which
  stand in `signoff/pending`:
  - `loop_acquisition`: at kp = 10, 6 dB and one slot release 1.3 holds lock
    at 0.4 s in 14% of runs against release 1.0's 34%, and at 5 dB for kp 6
    and 7 in none against 6 to 9% (run r16). Every run of release 1.0 loses
    its lock again at those points. Hand-over levels of 3072, 2048, 1536 and
    1024 gave the same shares, because the lock detector's 75% hit threshold
    at that SNR sets them.
  - `loop_lock_time`: lock is still declared up to 43% later than in release
    1.0 at one slot and 174% later for eight-slot carriers at 7 dB, since the
    bound on the frequency error at the declaration needs the longer run of
    hits. Releases 1.1 and 1.2 miss the same target (34% and 198%, run r10).
- After a loss of lock the FLL of release 1.3 stays off until the
  accumulator falls below the hand-over level, so a carrier at kp = 10 and
  17 dB relocks 10 to 13% later than in release 1.1 (DR-42, run r16).
- The fix cost lane 1's worst setup path 22 ps (+0.150 ns at sign-off against
  +0.174 ns, DR-41), and five changed nets end within 0.06 ns of the 0.75 ns
  transition limit, so no further load may go on them (plan, Release 1.3 FLL
  hand-over).
- A spare of the grid lies up to about 380 um from a point of the band, which
  a drive-1 register cannot drive, so a fix away from the spare groups that is
  fed by such a register needs the base layers (plan, Distance).
- The SRAM views are typical only, so every SRAM path, the SRAM hold figures
  and the SRAM clock-pin loads are estimates (derated by 10%). The integration
  notes give the budget that a characterized view must meet.
- Four mutants survive in every release (8, 9, 94 and 108 of the default
  draw). Each is argued to change no output under legal inputs, and none was
  answered by a test (runs r06 and r11 give the reasons).
- The loop figures ([doc/loop.rst](doc/loop.rst)) list the other faults of the
  loop with their figures: the first beacon rate after a selection is one
  estimate taken alone, R scatters with a weak beacon, a beacon phase step
  (DR-19) or fade reaches aided carriers for about 65 ms, and the lock flag
  does not hold below about 5 dB.
- Release 1.0's views as released (tag `v1.0`) came from the router's
  extraction, 9.5% above sign-off's capacitance at ss. The ECO stages and the
  analyses still extract in the router (run r12).

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), OpenROAD, KLayout,
Verilator, Python 3, the sky130A kit in `$PDK_ROOT` and the sky130hd platform
of the OpenROAD flow scripts in `$FLOW_HOME` (read at run time for its RC
settings and KLayout technology). The sign-off command `signoff` is the
project's sign-off; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command (7 minutes from a clean clone in run r18). Bench, coverage and mutants through the sign-off command, synthesis, placement, the floorplan and placed-design checks, the early sign-off, equivalence of the placed netlist, and the bad-input demonstrations of the project's own checks. `.ci/run` calls it. |
| `make finish views` | Release 1.0: the whole flow to the routed GDS, and the hand-off views (LEF, Liberty and SPEF for each corner, netlist, SDC, GDS) in `build/pnr/views/` |
| `make eco-finish eco-views` | Release 1.1: the patched copy, its synthesis, the functional ECO on release 1.0's routed database, the timing ECO stage, finish and the views in `build/eco/pnr/views/` |
| `make eco-checks` | The own checks on release 1.1's layout, the abstract against 1.0's and the views' parasitics against sign-off's |
| `make spare-finish spare-views` | Release 1.2: the spare plan on release 1.1's layout, the spare ECO, the timing ECO stage, finish, the views and the spare map in `build/spare/pnr/views/` |
| `make spare-checks` | The own checks on release 1.2's layout, with the spare set held to the plan, the abstract against 1.0's and the views' parasitics against sign-off's |
| `make spare-summary`, `make spare-drives` | The spare set's size, area and leakage, and each spare type's drive at ss, on release 1.1's layout |
| `make metal-finish metal-views` | Release 1.3: the patched copy and its synthesis (the equivalence reference), the metal-only fix on release 1.2's routed database from `flow/metal_fix.toml`, netlists, GDS, the views and the spare map with the used spares in `build/metal/pnr/views/` |
| `make metal-checks` | The own checks on release 1.3's layout, with the used spares held to the mapping, the masks that change, the abstract against 1.0's and the views' parasitics against sign-off's |
| `make metal-summary`, `make metal-report` | The spares used and left in each group, and each changed net's wire, driver and slew, the new clock leaves and the spare flops' slack at each corner |
| `make signoff` | Rebuilds the five releases from a clean checkout, runs their full sign-offs at the release bars, two side by side on half of the cores each (three at once ran out of memory in run r19, four in run r18; run r19 took 86 minutes with three), then the project's own checks on each final layout (floorplan and 2:1 die, scan shift, reset X, clock insertion and skew, hold-buffer share, approved cells, the timing models against the block, release 1.4's port arrival, abstract and parasitics), the equivalence of every release's routed netlist with its RTL, and the SRAM budget and hold-class analyses. `SIGNOFF_FLAGS=--record` records the figures of a changed layout in a run of its own. |
| `make bench` | The testbench alone, through the sign-off command |
| `python3 model/loop_figures.py` | Loop figures on release 1.0's reference model: gains against bandwidth, damping and lock time, FLL pull-in, ramp tracking and beacon events (about 5 minutes); run the copy in `build/eco/src/model/` for 1.1's, with `--case bound`, and the one in `build/metal/src/model/` for 1.3's, with `--case acquire` and `--case relock` (about 8 minutes on 8 processes) |

`build/` holds every result and is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `doppler_tracker.sv` is the top |
| `eco/` | Release 1.1: the RTL patch, the model and test patch, and the design description of the patched copy, on which release 1.2 builds; release 1.3: its RTL and test patches (`metal_*.patch`), applied after 1.1's, and its design description |
| `tb/`, `model/`, `tests/cases/` | Testbench, bit-exact reference model with its loop-figure script, and the cases that the model generates |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Make-driven Tcl stages, Python for floorplan, pins, approved cells, supply feed points, the spare plan (`spares.toml`, `spare_plan.py`) and the metal-only fix (`metal_fix.toml`, `metal_fix.py`, `metal_eco.tcl`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of the four releases, the locked limits, the supply feed points, the frozen tables of releases 1.1 and 1.3, and `pending` |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes, carrier loop figures |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
