===========
Release 1.7
===========

Release 1.7 is release 1.6 with the SRAM clock pins as clean as the register
clock pins, as a drop-in for release 1.6: the same function cycle for cycle,
abstract (the LEF is byte for byte release 1.6's), pins, port timing, SRAM
timing budget and grid. It is a clock ECO on release 1.6's routed database
(``flow/sram_clock_eco.tcl``, plan, Release 1.7, SRAM clock drivers). Nine of
the ten SRAM clock pins that were above 150 ps get a copy of their driver
placed beside them, and the tenth, whose driver was the tree's earliest leaf,
keeps its driver and hands two of its registers to a copy. No start cell
moves. Release 1.8 replaces it.

Building and signing off
========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make sramclock-views``
     - The ECO on release 1.6's routed database and the hand-off views, with
       the spare map, in ``build/sramclock/pnr/views/``
   * - ``signoff run signoff/doppler_tracker_sramclock.toml``
     - The sign-off of the layout (``--record`` records its figures)
   * - ``make sramclock-checks sramclock-spef-check sramclock-equivalence-final``
     - The project's own checks on the layout, the views' parasitics against
       sign-off's, and the proof of the routed netlist against the RTL

Its routed database rebuilds byte for byte against its full hash in
``signoff/routed.sha256`` (runs r27 and r28).

Targets and results
===================

The figures come from sign-off with ``--record`` and the project's own checks
on the project's layout (run r26). ``make signoff`` from a clean clone of
commit 7dae1b6 rebuilt every release, held releases 1.0 to 1.6 to their full
hashes and gave SIGNOFF PASS for releases 1.5 and 1.7 (run r27). Power, drop
and every SRAM figure are estimates, because the SRAMs have a typical view
only.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Target
     - Limit
     - Measured
   * - SRAM clock-pin slew at tt, own check (``make sramclock-slew``)
     - <= 150 ps at all twenty pins
     - 143.6 ps worst (1.6: 194.0 ps, ten pins over; 1.5: 181.3 ps, five over)
   * - SRAM clock arrival at ss, listed pins
     - no later than release 1.6
     - 21.9 to 147.7 ps earlier; unlisted pins within +0.1 ps
   * - Die, held by the frozen outline and the floorplan check
     - release 1.6's, <= 4,000,000 um2
     - 2,828 um x 1,414 um, 3,998,792 um2
   * - Core clock
     - period <= 10.0 ns
     - 10.0 ns; the routed layout also meets 9.68 ns (setup +0.002 ns), as release 1.6
   * - Setup at ss 1.60 V 100 C, 0.4 ns uncertainty
     - slack >= 0 in ``func`` and ``shift``
     - +0.322 ns worst
   * - Hold at ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.054 ns worst
   * - Throughput and carrier loop (bench at 10 ns)
     - >= 200 Msps, loop exactly 17 cycles
     - 200 Msps, 17 cycles
   * - Clock insertion and skew at ss over every sink, SRAM pins included
     - <= 3.5 ns, <= 0.6 ns
     - clk 2.545 to 2.851 ns, skew 0.306 ns
   * - Flop clock-pin slew at tt (sign-off's figure)
     - <= 150 ps
     - 138.7 ps (1.6: 145.5 ps)
   * - Hold buffers
     - < 8% of cell area
     - 0.67%
   * - Static drop at full load
     - <= 3% per rail
     - VDD 0.70%, VSS 0.68%
   * - Abstract against release 1.6
     - equal
     - byte for byte
   * - Port registers' mean clock arrival against release 1.6
     - within 50 ps at ss and ff
     - -0.2 ps and -0.1 ps
   * - Timing models' arcs against release 1.6
     - within 50 ps at ss, tt and ff
     - 39.9 ps worst (``scan_out[5]``, ``scan_out[6]`` at ss)
   * - SRAM timing budget and duty-cycle window
     - release 1.6's, high phase 18% to 72%
     - read paths allow 72.07%, pulse widths 17.5%, in both releases
   * - Power on the workload and at full load, tt
     - none set
     - 144.0 mW and 211.1 mW (1.6: 144.0 and 211.0)
   * - Size of the change
     - no start cell moved or removed
     - 10 cells added, 62 nets rerouted, 28 mask layers changed
   * - Routed netlist against RTL, own run
     - every point proved
     - 716 of 716 compare points


Open points
===========

- Its ring stations see a core reset only through their ``core_running``
  synchronizer, so for two to three ``ring_clk`` edges after ``rst_n`` falls
  a station can answer OK, and serve a held word fetched before the reset.
  Release 1.8 mends this (plan, Release 1.8, core reset at the ring
  stations).
- Lane 1's ``cfg`` ``clk1``, which had no fix because it was at 143.6 ps,
  keeps the thinnest margin, and every SRAM clock transition (54.6 ps and up
  at tt) still lies beyond the SRAM view's tables, which end at 40 ps, so the
  SRAM timing stays an estimate.
- The read paths leave the 72% high phase about 7 ps on sign-off's
  parasitics in releases 1.6 and 1.7. Release 1.6's notes quoted about 19 ps
  from the router's extraction (design review R17-2).
- The two registers moved to the relief copy come 40 and 42 ps later at ss on
  sign-off's parasitics, against the stage's 30 ps on the router's
  extraction, and no own check holds them (R17-1). Their paths keep their
  slack.
- As for releases 1.4 to 1.6, ``loop_lock_time`` and ``loop_acquisition``
  stand in ``signoff/pending``, and the four mutants that survive in every
  release survive here too.
