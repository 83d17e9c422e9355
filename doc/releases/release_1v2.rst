===========
Release 1.2
===========

Release 1.2 is release 1.1 with 580 spare cells and 77 tie cells added to its
routed layout, so that a later fix of the loop can be made in the metal and
via masks alone. It changes no function, register, port, pin or timing
budget. The spares sit in 26 groups. The densest groups are at each lane's
lock detector, update stage, loop filter and NCO and at the beacon estimator,
with sparser ones at the ring stations and on a grid over the logic band
(``doc/images/spares.png`` marks them on the placement). Every spare input is
tied to a tie cell of its group and every output is open. The plan (Release
1.2 spare cells) derives the set from a candidate fix of the lock hand-over
(design review DR-26), and the integration notes say how to ask for a
metal-only fix.

Release 1.2 keeps release 1.1's function, so release 1.1's loop figures and
its miss of the lock-time target hold for it unchanged.

Building and signing off
========================

``make spare-finish`` places the spares in free sites of release 1.1's routed
database with every start cell locked, routes the tie nets incrementally, and
runs the release's timing ECO stage and finish. The build writes the spare map
beside the views (``doppler_tracker.spares.csv``). The sign-off configuration
is ``signoff/doppler_tracker_spare.toml``, with a frozen table against release
1.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make spare-finish spare-views``
     - The spare plan on release 1.1's layout, the spare ECO, the timing ECO
       stage, finish, the views and the spare map in
       ``build/spare/pnr/views/``
   * - ``make spare-checks``
     - The project's own checks on release 1.2's layout, with the spare set
       held to the plan, the abstract against 1.0's and the views' parasitics
       against sign-off's
   * - ``make spare-summary``, ``make spare-drives``
     - The spare set's size, area and leakage, and each spare type's drive at
       ss, on release 1.1's layout

Targets and results
===================

The figures come from ``signoff run signoff/doppler_tracker_spare.toml
--record`` in the project on commit 6086ef3 and the project's own checks of
``make spare-checks`` on the same layout (run r14). ``make signoff`` from a
clean clone of commit 9ae1b58 repeated them at the release bars with the same
layout and figures (run r15). Slack and drop are the sign-off command's, with
extracted parasitics, 5% OCV and 10% on the SRAMs' typical-only view, so every
path through an SRAM is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 24

   * - Target
     - Limit
     - Measured
     - Checked by
   * - Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty
     - slack >= 0 in ``func`` and ``shift``
     - +0.174 ns worst (1.1: +0.159 ns)
     - sign-off ``slack``
   * - Hold at ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.065 ns worst
     - sign-off ``slack``
   * - Clock insertion delay and skew at ss, SRAM clock pins included
     - <= 3.5 ns, <= 0.6 ns
     - clk 2.587 to 2.798 ns, skew 0.211 ns; ring_clk 1.919 ns, 0.021 ns; 70 spare flops on tie cells
     - ``scripts/clock_report.tcl``
   * - Clock-pin slew at tt
     - <= 150 ps
     - 147.7 ps
     - sign-off ``clocks``
   * - Hold buffers
     - < 8% of cell area
     - 0.44%
     - ``scripts/hold_share.tcl``
   * - Static drop, SRAMs at 4 mW
     - <= 3% per rail
     - VDD 0.52%, VSS 0.52% (as 1.1)
     - sign-off ``ir``
   * - Instances outside the approved list
     - none
     - none
     - ``scripts/check_cells.py``
   * - DRC and LVS
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Routed netlist equal to release 1.1's patched RTL and netlist
     - proved
     - sign-off: equal, with 111 of 30,083 points on 20,000 random cycles, not proved; own run (r19): 662 of 662 compare points proved from reset
     - sign-off ``equiv``, ``rtl``; ``make spare-equivalence-final``
   * - Frozen against release 1.1
     - ports, pins, pin order, outline, placement, logic and clock tree kept
     - kept; spares and ties listed as ``spare_*``
     - sign-off ``frozen``
   * - Size of the change (plan)
     - added <= 670, removed 0, resized 0, nets rerouted <= 400
     - 658 added (657 spare and tie cells, 1 buffer), 0 removed, 0 resized, 368 nets rerouted
     - sign-off ``goals``
   * - Spare set against the plan
     - counts, ties, open outputs, reach, no spare in an SRAM face strip
     - 26 groups, 657 cells, 1,411 tied inputs, all pass
     - ``scripts/check_floorplan.py``
   * - Outline, 2:1 die, floorplan and scan targets
     - as release 1.0
     - 3,298 x 1,649 um, all pass
     - ``scripts/check_floorplan.py``
   * - Scan chains shift
     - every chain
     - 8 chains (1,318 to 1,331 on clk, 473 on ring_clk), 70 spare flops outside
     - ``tb/scan_shift_tb.sv``
   * - No unknown control output after reset
     - none
     - none, RTL and routed netlist
     - ``tb/reset_xcheck_tb.sv``
   * - Timing models against the routed block
     - within 50 ps or explained
     - inputs within 2 ps, outputs lower by the CRPR credit
     - ``flow/views_check.tcl``
   * - Views' parasitics against sign-off's
     - within 2% per corner
     - 0.00% at ss, tt and ff
     - ``scripts/compare_spef.py``
   * - Abstract against release 1.0's
     - pins and obstructions equal
     - 186 pins and 7 obstruction shapes equal
     - ``scripts/compare_lef.py``
   * - Spare area and leakage (plan)
     - stated
     - 6,902 um2 (1.17% of cells); 2.7 nW at tt, 3.6 uW at ss (about 1%)
     - ``make spare-summary``

Power on the sustained workload is 147.4 mW at the typical corner, an
estimate because the SRAMs have a typical view only. Sign-off counts each
SRAM at its view's own 3.09 mW plus the specification's 4 mW, so 70.9 mW are
SRAMs and 76.5 mW logic.

Status
======

Release 1.2 stays signed off at the release bars (runs r14 and r15). The later
clean-clone runs of ``make signoff`` are recorded in release 1.3's notes (run
r18) and release 1.4's (run r19).

Open:

- Release 1.1's miss of the lock-time target holds for release 1.2, because
  the function is the same.
- A spare of the grid lies up to about 380 um from a point of the band, which
  a drive-1 register cannot drive, so a fix away from the spare groups that is
  fed by such a register needs the base layers (plan, Distance).
- The limits that hold for every release (typical-only SRAM views, four
  surviving mutants and the faults of the loop) are listed in release 1.0's
  notes.
