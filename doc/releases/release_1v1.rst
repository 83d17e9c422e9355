===========
Release 1.1
===========

Release 1.1 is a functional ECO of release 1.0's routed layout. Its lock
detector declares lock only after 96 * 2^(kp - 5) hits in a row for loops
with kp of 6 to 10, so that lock comes within the PLL's hold-in range. The
frequency error at the declaration is at most 0.123 * 2^-kp cycle per sample
(150 Hz at kp = 8 for one slot), and no carrier of the loop figures loses its
lock after the declaration. In release 1.0 narrow loops were declared locked
with up to 480 Hz left and lost their lock up to 15 times. The interface
(Carriers, Loop gains) gives the gain rows for which this holds, and the
integration notes list what changes for the chip top. Ports, registers,
outline, pins and abstract are those of release 1.0.

Building and signing off
========================

The RTL change and the model and test changes are patches in ``eco/``, which
``make eco-source`` applies to a copy. ``make eco-finish`` synthesizes the
patched RTL with the release's settings, brings the changed registers' cones
into release 1.0's routed database, places the new cells with every other cell
fixed, routes incrementally and runs the release's timing ECO stage and
finish. The sign-off configuration is ``signoff/doppler_tracker_eco.toml``,
with a frozen table against release 1.0's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make eco-finish eco-views``
     - The patched copy, its synthesis, the functional ECO on release 1.0's
       routed database, the timing ECO stage, finish and the views in
       ``build/eco/pnr/views/``
   * - ``make eco-checks``
     - The project's own checks on release 1.1's layout, the abstract against
       1.0's and the views' parasitics against sign-off's
   * - ``python3 build/eco/src/model/loop_figures.py``
     - Release 1.1's loop figures, with ``--case bound`` for the frequency
       error at the declaration

Targets and results
===================

The figures come from ``signoff run signoff/doppler_tracker_eco.toml
--record`` in the project on commit 850c3b1 (run r11), repeated at the release
bars from a clean clone of commit e7b1455 with the same figures (run r13), the
project's own checks of ``make eco-checks`` (runs r11 and r12) and the loop
figures (run r10). Slack and drop are the sign-off command's, with extracted
parasitics, 5% OCV and 10% on the SRAMs' typical-only view, so every path
through an SRAM is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 24

   * - Target
     - Limit
     - Measured
     - Checked by
   * - Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty
     - slack >= 0 in ``func`` and ``shift``
     - +0.159 ns worst
     - sign-off ``slack``
   * - Hold at ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.065 ns worst
     - sign-off ``slack``
   * - Clock insertion delay and skew at ss, SRAM clock pins included
     - <= 3.5 ns, <= 0.6 ns
     - clk 2.587 to 2.798 ns, skew 0.211 ns; ring_clk 1.919 ns, 0.021 ns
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
     - VDD 0.52%, VSS 0.52%
     - sign-off ``ir``
   * - Instances outside the approved list
     - none
     - none
     - ``scripts/check_cells.py``
   * - DRC and LVS
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Routed netlist equal to the patched RTL's netlist
     - proved
     - sign-off: equal, with about 112 of 30,000 points on 20,000 random cycles, not proved; own run (r19): 662 of 662 compare points proved from reset
     - sign-off ``equiv``, ``rtl``; ``make eco-equivalence-final``
   * - Outline, 2:1 die, floorplan and scan targets
     - as release 1.0
     - 3,298 x 1,649 um, all pass
     - ``scripts/check_floorplan.py``
   * - Frozen against release 1.0
     - ports, pins, pin order, outline, placement and clock tree kept
     - kept; 75 removed cells and 54 new registers listed
     - sign-off ``frozen``
   * - Patch size
     - added <= 250, removed <= 75, resized <= 20, nets rerouted <= 700
     - 236, 75, 0, 580
     - sign-off ``goals``
   * - Scan chains shift
     - every chain
     - 8 chains (1,318 to 1,331 on clk, 473 on ring_clk)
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
   * - Throughput, sustained workload
     - >= 160 Msps
     - 160 Msps
     - bench ``FIGURE msps``
   * - Carrier loop, read to write-back
     - <= 20 cycles
     - 17 cycles
     - bench ``FIGURE loop_cycles``
   * - New bench case fails on release 1.0's RTL
     - fails
     - fails (``lock`` run)
     - sign-off ``faults``
   * - Coverage of lines and branches
     - >= 90%
     - 99.7% and 99.6%
     - sign-off ``coverage``
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - sign-off ``mutants``
   * - Frequency error at lock declaration
     - within 0.123 * 2^-kp (kp 6 to 10)
     - at most 0.53 of it, 792 worst cases
     - ``model/loop_figures.py --case bound``
   * - No lock lost after the first declaration, gains case
     - none
     - none (1.0: up to 15)
     - ``model/loop_figures.py --case gains``
   * - Lock times of the other loop cases
     - within 10% of 1.0's
     - **missed**: up to 34% later at one slot, up to 198% for eight slots at 7 dB
     - ``model/loop_figures.py``
   * - Tracking errors of the other loop cases
     - within 10% of 1.0's
     - within 0.03 degrees and 1 Hz
     - ``model/loop_figures.py``

Power on the sustained workload is 147.4 mW at the typical corner, an
estimate because the SRAMs have a typical view only. Sign-off counts each
SRAM at its view's own 3.09 mW plus the specification's 4 mW, so 70.9 mW are
SRAMs and 76.5 mW logic.

Status
======

Release 1.1 stays signed off at the release bars apart from the lock-time
target below (runs r13 and r15). The later clean-clone runs of ``make
signoff`` are recorded in release 1.3's notes (run r18) and release 1.4's
(run r19).

Open:

- ``loop_lock_time`` stands in ``signoff/pending``. Lock is declared up to 34%
  later than in release 1.0 at one slot and up to 198% later for eight-slot
  carriers at 7 dB (run r10), since the bound on the frequency error at the
  declaration needs the longer run of hits. Release 1.2 misses the target by
  the same figures.
- The limits that hold for every release (typical-only SRAM views, four
  surviving mutants and the faults of the loop) are listed in release 1.0's
  notes.
