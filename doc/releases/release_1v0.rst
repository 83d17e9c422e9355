===========
Release 1.0
===========

Release 1.0 is commit 947f3c4, on the RTL frozen at commit 8d32be0 (tag
``v1.0``). Its RTL, model, testbench and flow stages are unchanged in later
commits, so ``make finish`` still rebuilds its routed database byte for byte
(run r11), and ``git checkout v1.0`` gives the release as it was.

Building and signing off
========================

The sign-off configuration is ``signoff/doppler_tracker.toml``. ``make
signoff`` runs it with the project's own checks on release 1.0's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make finish views``
     - The whole flow to the routed GDS, and the hand-off views (LEF, Liberty
       and SPEF for each corner, netlist, SDC, GDS) in ``build/pnr/views/``
   * - ``python3 model/loop_figures.py``
     - Loop figures on release 1.0's reference model: gains against
       bandwidth, damping and lock time, FLL pull-in, ramp tracking and beacon
       events (about 5 minutes)

Targets and results
===================

``make signoff`` from a clean clone of commit 947f3c4, at the sign-off
command's release bars, gave SIGNOFF PASS with nothing open and every own
check passing (run r09 in ``runs/``). The figures below come from that run.
They equal those recorded by ``make signoff SIGNOFF_FLAGS=--record`` in the
project (run r08), whose routed layout is byte-identical. Slack and drop are
the sign-off command's, with extracted parasitics, 5% OCV and 10% on the
SRAMs' typical-only view, so every path through an SRAM is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 24

   * - Target
     - Limit
     - Measured
     - Checked by
   * - Setup at 80 MHz, ss 1.60 V 100 C, 0.4 ns uncertainty
     - slack >= 0 in ``func`` and ``shift``
     - +0.497 ns worst
     - sign-off ``slack``
   * - Hold at ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.065 ns worst
     - sign-off ``slack``
   * - Port budgets from the mean clock arrival: ch 5.6 ns, dm 6.25 ns, ring 20 ns
     - as specified
     - met
     - sign-off ``sdc``, ``slack``, ``clocks``
   * - Clock insertion delay at ss
     - <= 3.5 ns
     - 2.798 ns (clk), 1.919 ns (ring_clk)
     - ``scripts/clock_report.tcl``
   * - Clock skew at ss, SRAM clock pins included
     - <= 0.6 ns
     - 0.211 ns (clk), 0.021 ns (ring_clk)
     - ``scripts/clock_report.tcl``
   * - Clock-pin slew at tt
     - <= 150 ps
     - 139.5 ps
     - sign-off ``clocks``
   * - Hold buffers
     - < 8% of cell area
     - 0.44%
     - ``scripts/hold_share.tcl``
   * - Static drop, grid fed at the met5 strap ends, SRAMs at 4 mW
     - <= 3% per rail
     - VDD 0.52%, VSS 0.51%
     - sign-off ``ir``
   * - Instances outside the approved list, routed netlist
     - none
     - none
     - ``scripts/check_cells.py``
   * - DRC and LVS
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Outline
     - 2:1, 45% starting utilization, die 5.40 to 5.45 mm2
     - 3,298 x 1,649 um, 44.94%, 5.438 mm2
     - ``scripts/check_floorplan.py``, sign-off ``goals``
   * - Throughput, sustained workload
     - >= 160 Msps
     - 160 Msps
     - bench ``FIGURE msps``
   * - Carrier loop, read to write-back
     - <= 20 cycles
     - 17 cycles
     - bench ``FIGURE loop_cycles``
   * - Synthesized cells
     - <= 76,000 (planned 38,000 placed)
     - 33,638 synthesized, 40,837 placed
     - sign-off ``size``, placement
   * - Coverage of lines and branches
     - >= 90%
     - 99.7% and 99.6%
     - sign-off ``coverage``
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - sign-off ``mutants``
   * - Scan chains shift
     - every chain
     - 8 chains (7 x 1,318 on clk, 473 on ring_clk)
     - ``tb/scan_shift_tb.sv``
   * - Routed netlist equal to the RTL
     - proved
     - sign-off: equal, with about 112 of 30,000 points on 20,000 random cycles, not proved; own run (r19): 662 of 662 compare points proved from reset
     - sign-off ``equiv``, ``rtl``; ``make equivalence-final``
   * - No unknown control output after reset
     - none
     - none, RTL and routed netlist
     - ``tb/reset_xcheck_tb.sv``
   * - Timing models against the routed block
     - within 50 ps or explained
     - inputs within 2 ps; outputs lower by the CRPR credit
     - ``flow/views_check.tcl``

Power on the sustained workload is 147.0 mW at the typical corner, an
estimate because the SRAMs have a typical view only. Sign-off counts each
SRAM at its view's own 3.09 mW plus the specification's 4 mW, so 70.9 mW are
SRAMs and 76.1 mW logic.

Status
======

Release 1.0 stays signed off at the release bars (runs r09, r13 and r15). The
later clean-clone runs of ``make signoff`` are recorded in release 1.3's notes
(run r18) and release 1.4's (run r19).

The following hold for release 1.0 and for every later release:

- The SRAM views are typical only, so every SRAM path, the SRAM hold figures
  and the SRAM clock-pin loads are estimates (derated by 10%). The integration
  notes give the budget that a characterized view must meet.
- Four mutants survive in every release (8, 9, 94 and 108 of the default
  draw). Each is argued to change no output under legal inputs, and none was
  answered by a test (runs r06 and r11 give the reasons).
- The loop figures (``doc/loop.rst``) list the other faults of the loop with
  their figures. The first beacon rate after a selection is one estimate
  taken alone, R scatters with a weak beacon, a beacon phase step (DR-19) or
  fade reaches aided carriers for about 65 ms, and the lock flag does not hold
  below about 5 dB.

Release 1.0's views as released (tag ``v1.0``) came from the router's
extraction, 9.5% above sign-off's capacitance at ss. The ECO stages and the
analyses still extract in the router (run r12).
