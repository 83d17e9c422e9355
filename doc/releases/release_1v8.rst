===========
Release 1.8
===========

Release 1.8 is release 1.7 with ring stations that see a core reset within
15 ns, as a drop-in for release 1.7: the same abstract (the LEF is byte for
byte release 1.7's), pins, placement, clock tree, port timing, SRAM timing
budget and grid. In release 1.7 a station saw a core reset only through its
``core_running`` synchronizer, so for two to three ``ring_clk`` edges after
``rst_n`` fell it could answer a write OK and drop it, or serve a held word
fetched before the reset. In release 1.8 the core reset also clears that
synchronizer while ``test_mode`` is 0, and a station answers ERROR at every
``ring_clk`` edge 15 ns or more after ``rst_n`` falls (plan, Release 1.8, core
reset at the ring stations). The change is metal-only on release 1.7's routed
database: an ``o21ai_2`` and an ``inv_2`` of the spare set beside each station
drive the synchronizer's resets (``flow/station_reset_fix.toml``).

The figures come from sign-off with ``--record`` and the project's own checks
on the project's layout (run r29). ``make signoff`` from a clean clone of
commit 2a6c880 rebuilt the same database, held releases 1.0 to 1.7 to their
full hashes and gave SIGNOFF PASS for releases 1.5 and 1.8 (run r30). Power, drop and every SRAM figure are
estimates, because the SRAMs have a typical view only.

Targets and results
===================

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Target
     - Limit
     - Measured
   * - Station answers in a core reset (bench case ``reset_station``, all three stations, byte 3 at each ring edge from 3 before to 3 after the fall)
     - OK before the fall, ERROR at every edge 15 ns or more after it, registers at reset values after the sweep
     - passes on the RTL and the routed netlist; release 1.7's RTL fails it (sign-off's fault run)
   * - Core reset window at the stations, own check (``make stationreset-window``)
     - <= 15 ns at ss
     - 13.284 ns at ss, 7.102 ns at tt, 4.612 ns at ff
   * - Core reset into the stations in ``func``
     - recovery within one core period
     - +2.205 ns at ss
   * - Order of the clear at each station's answer and word registers, own check (``make stationreset-order``)
     - answer first, by 5% of both paths after the synchronizer
     - 0.388 ns (0.137 needed) at ss, 0.138 ns (0.044 needed) at ff
   * - Die, held by the frozen outline and the floorplan check
     - release 1.7's
     - 2,828 um x 1,414 um, 3,998,792 um2
   * - Core clock
     - period <= 10.0 ns
     - 10.0 ns
   * - Setup at ss 1.60 V 100 C, 0.4 ns uncertainty
     - slack >= 0 in ``func`` and ``shift``
     - +0.322 ns worst
   * - Hold at ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.053 ns worst
   * - Throughput and carrier loop (bench at 10 ns)
     - >= 200 Msps, loop exactly 17 cycles
     - 200 Msps, 17 cycles
   * - Clock insertion and skew at ss over every sink, SRAM pins included
     - <= 3.5 ns, <= 0.6 ns
     - clk 2.545 to 2.851 ns, skew 0.306 ns
   * - Flop clock-pin slew at tt (sign-off's figure) and SRAM clock-pin slew at tt (own check)
     - <= 150 ps
     - 138.7 ps and 143.6 ps, as release 1.7
   * - Hold buffers
     - < 8% of cell area
     - 0.67%
   * - Static drop on the workload (sign-off)
     - <= 3% per rail
     - 0.46%
   * - Abstract against release 1.7
     - equal
     - byte for byte
   * - Port registers' mean clock arrival against release 1.7
     - within 50 ps at ss and ff
     - +0.3 ps and 0.0 ps
   * - Timing models' arcs against release 1.7
     - within 50 ps at ss, tt and ff
     - 3.8 ps worst (``ring_clk`` minimum period)
   * - SRAM timing budget and duty-cycle window
     - release 1.7's, high phase 18% to 72%
     - read paths allow 72.07%, pulse widths 17.5%, in both releases
   * - Power on the workload, tt
     - none set
     - 144.0 mW, as release 1.7
   * - Size of the change
     - metal only, no cell added, removed, resized or moved
     - 6 spares used, 25 nets rerouted, 9 mask layers changed (``li1``, ``mcon``, met1 to met4 and their vias)
   * - Routed netlist against RTL, own run
     - every point proved
     - 716 of 716 compare points

Building and signing off
========================

Build it with ``make stationreset-views``. Sign it off with ``signoff run
signoff/doppler_tracker_stationreset.toml`` and the project's own checks,
``make stationreset-checks stationreset-spef-check
stationreset-equivalence-final``. Its routed database rebuilds byte for
byte against its full hash in ``signoff/routed.sha256`` (runs r30 and r31).

What is open
============

- Releases 1.0 to 1.7 keep the old station behaviour. Releases 1.9 and 1.10
  bring the fix to the 80 MHz and the 100 MHz grade of the larger die.
- When the clear meets the byte-3 edge of a read of the held word, the
  station can answer ERROR with all or part of the word (design review
  R19-1). It could also answer OK without the word if its answer register
  took the old view and its word registers the new one. Only the layout's
  path order prevents that, by 0.388 ns at ss and 0.138 ns at ff, which an
  own check holds (``make stationreset-order``, design review R18-5). The clear's effect
  on each station's registers is a reset-domain crossing, which sign-off does
  not judge (R18-4).
- The case ``reset_station`` holds at 10 ns without ring gaps only, and the
  bench runs without delays, so the 15 ns window rests on the own timing check
  alone.
- Release 1.7's open points stand: lane 1's ``cfg`` ``clk1`` at 143.6 ps, SRAM
  clock transitions beyond the SRAM view's tables, about 7 ps of room in the
  72% high phase, the relief registers 40 and 42 ps later at ss (R17-1).
- ``make signoff-all`` has not been run in full.
- As for releases 1.4 to 1.7, ``loop_lock_time`` and ``loop_acquisition`` stand
  in ``signoff/pending``. Three mutants survive in this release's draw (the
  lock detector's bit 12, ``lane_enable`` in ``gate_open`` and the held-tag
  load), and sign-off sets the synchronizer flop without reset, release
  1.0's fourth survivor, aside by rule (run r33).
