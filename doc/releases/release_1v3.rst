===========
Release 1.3
===========

Release 1.3 fixes how a narrow loop acquires at low SNR (design review DR-26)
as a metal-only change of release 1.2's routed layout. In releases 1.1 and 1.2
a carrier's FLL runs until its lock is declared, after the longer run of hits
that the bound on the frequency error needs, and at low SNR its noise moves
the NCO frequency further than a narrow PLL holds. In release 1.3 the FLL
stops once the lock accumulator reaches 3072 >> s, release 1.0's point, and
runs again whenever it falls below. The declaration is release 1.1's. The
sweep of run r16 (``model/loop_figures.py --case acquire``) reproduced DR-26
on the project's model. At kp = 10 and 8 dB, one-slot carriers held lock in
22% of runs under release 1.1 and in 100% under 1.0 and 1.3.

The fix uses 60 of release 1.2's spares, 29 or 31 a lane, which
``doc/images/spares_used.png`` shows in white. It moves, adds, removes or
resizes no cell and keeps the fill. Only li1, mcon and met1 to met4 with their
vias change, so the chip team orders those masks.

Building and signing off
========================

``make metal-finish`` connects the spares on release 1.2's routed database
from the mapping in ``flow/metal_fix.toml``, routes the 122 changed nets
incrementally and writes the GDS. The sign-off configuration is
``signoff/doppler_tracker_metal.toml``. Its frozen table against release
1.2's layout keeps ports, pins, pin order, outline, placement, base layers and
clock tree, and it holds met5 and via4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make metal-finish metal-views``
     - The patched copy and its synthesis (the equivalence reference), the
       metal-only fix on release 1.2's routed database from
       ``flow/metal_fix.toml``, netlists, GDS, the views and the spare map with
       the used spares in ``build/metal/pnr/views/``
   * - ``make metal-checks``
     - The project's own checks on release 1.3's layout, with the used spares
       held to the mapping, the masks that change, the abstract against 1.0's
       and the views' parasitics against sign-off's
   * - ``make metal-masks``
     - The masks that change from release 1.2
   * - ``make metal-summary``, ``make metal-report``
     - The spares used and left in each group, and each changed net's wire,
       driver and slew, the new clock leaves and the spare flops' slack at
       each corner
   * - ``python3 build/metal/src/model/loop_figures.py``
     - Release 1.3's loop figures, with ``--case acquire`` and ``--case
       relock`` (about 8 minutes on 8 processes)

Targets and results
===================

The figures come from ``signoff run signoff/doppler_tracker_metal.toml
--record`` in the project on commit 2e0024e, with its faults run again after
the copies were given the large case files, and from the project's own checks
of ``make metal-checks`` on the same layout (run r17). ``make signoff`` from a
clean clone of commit 3256294 repeated them at the release bars with the same
layout and figures, and gave SIGNOFF PASS (run r18). Slack and drop are the
sign-off command's, with extracted parasitics, 5% OCV and 10% on the SRAMs'
typical-only view, so every path through an SRAM is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 24

   * - Target
     - Limit
     - Measured
     - Checked by
   * - Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty
     - slack >= 0 in ``func`` and ``shift``
     - +0.150 ns worst (1.2: +0.174 ns)
     - sign-off ``slack``
   * - Hold at ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.065 ns worst
     - sign-off ``slack``
   * - Clock insertion delay and skew at ss, SRAM clock pins included
     - <= 3.5 ns, <= 0.6 ns
     - clk 2.587 to 2.798 ns, skew 0.211 ns; ring_clk 1.919 ns, 0.021 ns; 68 free spare flops on tie cells
     - ``scripts/clock_report.tcl``
   * - Clock-pin slew at tt
     - <= 150 ps
     - 147.7 ps, as 1.2; the two leaves that take a spare flop 106 and 111 ps
     - sign-off ``clocks``, ``make metal-report``
   * - Hold buffers
     - < 8% of cell area
     - 0.44%
     - ``scripts/hold_share.tcl``
   * - Static drop, SRAMs at 4 mW
     - <= 3% per rail
     - VDD 0.52%, VSS 0.52% (as 1.2)
     - sign-off ``ir``
   * - Instances outside the approved list
     - none
     - none
     - ``scripts/check_cells.py``
   * - DRC and LVS
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Routed netlist equal to release 1.3's RTL and resynthesized netlist
     - proved
     - sign-off: equal, with about 112 of 30,000 points (bits of ``cross_minus``) on 20,000 random cycles, not proved; own run (r19): 662 of 662 compare points proved from reset
     - sign-off ``equiv``, ``rtl``; ``make metal-equivalence-final``
   * - Frozen against release 1.2
     - ports, pins, pin order, outline, placement, base layers and clock tree kept; met5 and via4 held
     - kept and held; the two spare flops excepted as new clock sinks
     - sign-off ``frozen``
   * - Size of the change (plan)
     - no cell added, removed, resized or moved; nets rerouted <= 250
     - 0, 0, 0, 0; 134 nets rerouted
     - sign-off ``goals``
   * - Masks that change
     - listed
     - li1, mcon, met1, via, met2, via2, met3, via3, met4
     - ``make metal-masks``
   * - Spare set against the plan, used spares against the mapping
     - counts, ties, open outputs of free spares, each used spare driving its nets
     - 26 groups, 60 spares used, all pass; fails on release 1.2's layout, where they are still tied
     - ``scripts/check_floorplan.py``
   * - Outline, 2:1 die, floorplan and scan targets
     - as release 1.0
     - 3,298 x 1,649 um, all pass
     - ``scripts/check_floorplan.py``
   * - Scan chains shift
     - every chain, with the new flops
     - 8 chains (1,318 to 1,331 on clk, 473 on ring_clk), the two used spare flops in chains 5 and 6, 68 free spare flops outside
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
     - 186 pins and 7 obstruction shapes equal
     - ``scripts/compare_lef.py``
   * - New bench case fails on release 1.1's and 1.0's RTL
     - fails
     - fails in the ``acquire`` part of the ``acquire,lock`` run (lock tally 12 and 10 of 27 and 26 on 1.1's RTL, 28 and 29 on 1.0's)
     - sign-off ``faults``
   * - Coverage of lines and branches
     - >= 90%
     - 99.7% and 99.6%
     - sign-off ``coverage``
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - sign-off ``mutants``
   * - Acquisition against SNR, kp 5 to 10, 4 to 12 dB
     - no point below 1.0 beyond the 95% interval
     - **missed** at kp 10, 6 dB, one slot (14% against 34%) and kp 6 and 7 at 5 dB (0 against 6 to 9%), where every 1.0 run loses its lock again; equal elsewhere; 1.1 was below at eleven points
     - ``model/loop_figures.py --case acquire``
   * - Frequency error at lock declaration
     - within 0.123 * 2^-kp (kp 6 to 10)
     - at most 0.53 of it, 792 worst cases
     - ``model/loop_figures.py --case bound``
   * - No lock lost after the first declaration, loop figures
     - none
     - none with kp of 6 and above
     - ``model/loop_figures.py``
   * - Lock times of the loop figures
     - within 10% of 1.0's
     - **missed**: up to 43% later at one slot, up to 174% for eight slots at 7 dB
     - ``model/loop_figures.py``

Power on the sustained workload is 147.5 mW at the typical corner, an
estimate because the SRAMs have a typical view only. Sign-off counts each
SRAM at its view's own 3.09 mW plus the specification's 4 mW, so 70.9 mW are
SRAMs and 76.6 mW logic.

Status
======

Closed:

- ``make signoff`` from a clean clone of commit 3256294 gave SIGNOFF PASS for
  releases 1.0, 1.1, 1.2 and 1.3 at the release bars, with nothing open in the
  sign-off command (the loop targets of the model are listed below). Every
  own check passed on the four layouts, and the four routed databases were
  byte-identical to the project's, those of 1.0 to 1.2 also to run r15's (run
  r18). It took 90 minutes (5,387 s), with three sign-offs side by side on 5
  cores each and the fourth after them, because four at once ran out of the
  machine's 47 GB.
- The hand-over of release 1.3 is specified, measured on the model against
  releases 1.0 and 1.1 (run r16), reviewed (DR-41 to DR-43), mapped onto 60
  spares and built as a metal-only ECO (runs r16 to r18). No cell was added,
  removed, resized or moved, the fill was kept, and only li1, mcon and met1 to
  met4 with their vias changed. The new ``acquire`` bench case fails on
  release 1.1's and 1.0's RTL and passes on 1.3's, and release 1.1's ``lock``
  case still passes. The used spares are held to the mapping, the abstract
  equals 1.0's and the views' parasitics equal sign-off's at every corner.

Open:

- **Release 1.3 is not signed off against two of its loop targets**, which
  stand in ``signoff/pending``:

  - ``loop_acquisition``: at kp = 10, 6 dB and one slot, release 1.3 holds
    lock at 0.4 s in 14% of runs against release 1.0's 34%, and at 5 dB for
    kp 6 and 7 in none against 6 to 9% (run r16). Every run of release 1.0
    loses its lock again at those points. Hand-over levels of 3072, 2048,
    1536 and 1024 gave the same shares, because the lock detector's 75% hit
    threshold at that SNR sets them.
  - ``loop_lock_time``: lock is still declared up to 43% later than in release
    1.0 at one slot and 174% later for eight-slot carriers at 7 dB, since the
    bound on the frequency error at the declaration needs the longer run of
    hits. Releases 1.1 and 1.2 miss the same target (34% and 198%, run r10).

- After a loss of lock the FLL of release 1.3 stays off until the accumulator
  falls below the hand-over level, so a carrier at kp = 10 and 17 dB relocks
  10 to 13% later than in release 1.1 (DR-42, run r16).
- The fix cost lane 1's worst setup path 22 ps (+0.150 ns at sign-off against
  +0.174 ns, DR-41). Five changed nets end within 0.06 ns of the 0.75 ns
  transition limit, so no further load may go on them (plan, Release 1.3 FLL
  hand-over).
- The limits that hold for every release (typical-only SRAM views, four
  surviving mutants and the faults of the loop) are listed in release 1.0's
  notes, and the reach of the spare grid in release 1.2's.
