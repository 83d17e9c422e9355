===========
Release 1.4
===========

Release 1.4 is the block's 80 MHz grade. It has release 1.3's function on a
new layout that draws less power. Its ports, pins, abstract, port budgets,
registers and programming are release 1.3's, and every mask is new.

Sign-off's power of release 1.3 on the sustained workload is 147.5 mW, of
which 70.9 mW are SRAMs and 76.6 mW logic. Of the logic, 58 mW toggle on every
clock edge, 27.2 mW in the clock network and 30.9 mW at the flops' clock pins
(plan, Release 1.4 power). Two measures were taken against it. Each lane's
gate now also waits for a sample between the state read and the write-back,
so an idle lane's pipeline and state SRAMs stop. Nine groups of registers of
each lane that hold their value (configuration, monitor and register copies,
383 flops) get gates of their own, which ``scan_en`` opens in shift. The
carrier loop stays at 17 cycles.

Building and signing off
========================

The layout is a full flow from synthesis to GDS in ``build/power``. It keeps
release 1.0's outline, pins, SRAM placement and grid, and it places release
1.2's spare set with the logic before the clock tree. The sign-off
configuration is ``signoff/doppler_tracker_power.toml``. It holds a frozen
table against release 1.3's layout, which keeps ports, pins, pin order and
outline, and the power goal.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make power-views``
     - The full flow and the hand-off views, with the spare map, in
       ``build/power/pnr/views/``
   * - ``signoff run signoff/doppler_tracker_power.toml``
     - The sign-off of the layout (``--record`` records its figures)
   * - ``make power-checks``
     - The project's own checks on the layout
   * - ``make power-modes``
     - The power of each mode, through sign-off's power check
   * - ``make power-port-arrival``
     - The mean clock arrival at the port registers against release 1.3

Power by mode
=============

The table gives sign-off's power check at tt for each mode on both layouts.
The figures are estimates, because the SRAMs have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mode, tt, sign-off's power check (``make power-modes``)
     - Release 1.3
     - Release 1.4
   * - Sustained workload, whole run (sign-off's ``power_mw``)
     - 147.5 mW (logic 76.6)
     - 110.0 mW (logic 53.4)
   * - Both lanes at full load
     - 175.0 mW (logic 103.9)
     - 171.9 mW (logic 100.9)
   * - Both lanes enabled, no samples
     - 129.0 mW (logic 58.2)
     - 67.0 mW (logic 20.8)
   * - Lane 0 disabled, lane 1 at full load
     - 124.2 mW (logic 65.5)
     - 121.2 mW (logic 62.5)
   * - Both lanes disabled, clock running
     - 73.8 mW (logic 27.5)
     - 70.8 mW (logic 24.5)

Use the full-load figure for a supply budget. The workload spends 59.8% of its
run without samples, where the first measure saves most, and the register
groups save about 3 mW in every mode.

Targets and results
===================

The figures come from ``signoff run signoff/doppler_tracker_power.toml
--record`` in the project on commit f505733, the project's own checks (``make
power-checks``) and the power modes on the same layout (run r19). ``make
signoff`` from a clean clone of commit 44de6e2 rebuilt the same database
(SHA-256 1250294fc1a6ff3e) and gave SIGNOFF PASS for releases 1.0, 1.1, 1.3
and 1.4 at the release bars. Release 1.2's routing check was killed there for
memory with three sign-offs side by side, and it passed when run again alone
(run r19).

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 24

   * - Target
     - Limit
     - Measured
     - Checked by
   * - Power on the sustained workload, tt
     - <= 135 mW, logic <= 64 mW
     - 110.0 mW, logic 53.4 mW (1.3: 147.5 and 76.6)
     - sign-off ``power``, ``goals``
   * - Power at full load, tt
     - none set
     - 171.9 mW (1.3: 175.0)
     - ``make power-modes``
   * - Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty
     - slack >= 0 in ``func`` and ``shift``
     - +0.619 ns worst (1.3: +0.150 ns)
     - sign-off ``slack``
   * - Hold at ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.041 ns worst (shift at ff)
     - sign-off ``slack``
   * - Clock insertion delay and skew at ss, SRAM clock pins included
     - <= 3.5 ns, <= 0.6 ns
     - clk 2.611 to 2.819 ns, skew 0.207 ns; ring_clk 1.983 to 2.002 ns
     - ``scripts/clock_report.tcl``
   * - Mean clock arrival at the 156 port registers against release 1.3
     - within 50 ps at ss and ff
     - +36 ps at ss, +19 ps at ff
     - ``make power-port-arrival``
   * - Clock-pin slew at tt
     - <= 150 ps
     - 137.9 ps
     - sign-off ``clocks``
   * - Hold buffers
     - < 8% of cell area
     - 0.57% (758 buffers)
     - ``scripts/hold_share.tcl``
   * - Static drop
     - <= 3% per rail
     - VDD 0.39%, VSS 0.38% at the workload's power; about 0.61% scaled to full load
     - sign-off ``ir``
   * - Instances outside the approved list
     - none
     - none
     - ``scripts/check_cells.py``
   * - DRC and LVS
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Routed netlist equal to release 1.4's RTL
     - proved
     - sign-off: equal, with 112 of 30,101 points on 20,000 random cycles; own run: 662 of 662 compare points proved from reset (outputs and SRAM inputs, registers free)
     - sign-off ``equiv``, ``rtl``; ``make power-equivalence-final``
   * - Frozen against release 1.3
     - ports, pins, pin order, outline
     - kept
     - sign-off ``frozen``
   * - Locked bench on RTL and netlists
     - passes
     - 12 runs pass; 160 Msps, loop 17 cycles
     - sign-off ``bench``, ``gatesim``
   * - Coverage of lines and branches
     - >= 90%
     - 99.7% and 99.6%
     - sign-off ``coverage``
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20 (with the lane 0 bypass case)
     - sign-off ``mutants``
   * - Spare set against the plan
     - counts, ties, open outputs, distances
     - 26 groups, 580 spares and 77 tie cells, all pass
     - ``scripts/check_floorplan.py``
   * - Outline, 2:1 die, floorplan and scan targets
     - as release 1.0
     - 3,298 x 1,649 um, all pass; 107 gate cells on ``scan_en`` counted apart
     - ``scripts/check_floorplan.py``
   * - Scan chains shift
     - every chain
     - 8 chains (1,326 to 1,327 on clk, 473 on ring_clk), 70 free spare flops outside
     - ``tb/scan_shift_tb.sv``
   * - No unknown control output after reset
     - none
     - none, RTL and routed netlist
     - ``tb/reset_xcheck_tb.sv``
   * - Timing models against the routed block
     - within 50 ps or explained
     - within 0.05 ns at ss and ff; the shifted-arc fault fails
     - ``flow/views_check.tcl``
   * - Views' parasitics against sign-off's
     - within 2% per corner
     - 0.00% at ss, tt and ff
     - ``scripts/compare_spef.py``
   * - Abstract against release 1.0's
     - pins and obstructions equal
     - 186 pins and 7 obstruction shapes equal; antenna figures of 156 pins differ
     - ``scripts/compare_lef.py``

What is open
============

- Full-load power falls by only 3.0 mW (1.7%). The larger saving is in the
  lanes' idle time. Fewer, larger leaf clusters and smaller branch inverters
  would save about 3 mW more at full load, but release 1.3's clock-pin slew
  left no room and each tree change moves the port-register arrival. Neither
  was tried.
- ``loop_lock_time`` and ``loop_acquisition`` stand in ``signoff/pending`` as
  for release 1.3, because the function is the same. Release 1.3's notes give
  their figures.
- ``make signoff`` ran out of memory with three sign-offs side by side in run
  r19, as it did with four in run r18. It now runs two at a time, which no
  full run has yet repeated.
- The limits that hold for every release (typical-only SRAM views, four
  surviving mutants and the faults of the loop) are listed in release 1.0's
  notes.
