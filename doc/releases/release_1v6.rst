===========
Release 1.6
===========

Release 1.6 is the compact 100 MHz grade. It is release 1.5's block, cycle for
cycle, for a chip that gives it a slot of at most 4.0 mm2: the same RTL,
ports, port budgets, registers, programming, spare set and 100 MHz clock,
laid out anew in a 2:1 die of 3.999 mm2, 26.5% smaller than release 1.5's.
Each pin keeps its edge and its order, and the pin positions, the outline and
every mask are new. The ten SRAMs fill 48.5% of the core, so the
specification's 45% starting utilization cannot hold. The chip's slot sets
the outline, and the design starts at 61.4% and places at 64.2% without taps
(plan, Release 1.6, the compact 100 MHz grade). Five settings of the flow were
taken to global route before the full flow (run r22). The one taken keeps
release 1.0's rows of SRAMs along the north and south edges, screens the
channels beyond the rows to 20% cell density and clocks the strips beside the
rows from the band's tree.

Building and signing off
========================

The layout is a full flow from synthesis to GDS in ``build/compact`` with the
settings of ``COMPACT_SETTINGS`` in ``flow/compact.mk``. The sign-off
configuration is ``signoff/doppler_tracker_compact.toml``, which includes the
compact limits and release 1.6's own feed-point file, with a frozen table
against release 1.5's layout (ports, pin order) and goals on the period, the
bench's throughput and the carrier loop.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make compact-views``
     - The full flow and the hand-off views, with the spare map, in
       ``build/compact/pnr/views/``
   * - ``signoff run signoff/doppler_tracker_compact.toml``
     - The sign-off of the layout (``--record`` records its figures)
   * - ``make compact-checks compact-spef-check compact-equivalence-final``
     - The project's own checks on the layout, the views' parasitics
       against sign-off's, and the proof of the routed netlist against the
       RTL

Targets and results
===================

The figures come from sign-off with ``--record`` on the project's layout and
the project's own checks (run r23). ``make signoff`` from a clean clone of
commit a46243b rebuilt that layout byte for byte and gave SIGNOFF PASS for
releases 1.5 and 1.6 at the release bars, with every own check passing and
the databases of 1.0 to 1.5 equal to their record (run r24). Power and drop
are estimates, because the SRAMs have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Target
     - Limit
     - Measured
   * - Die area and shape
     - <= 4,000,000 um2, exactly 2:1
     - 2,828 um x 1,414 um, 3,998,792 um2
   * - Core clock
     - period <= 10.0 ns
     - 10.0 ns; the routed layout also meets 9.68 ns (setup +0.002 ns)
   * - Setup at ss 1.60 V 100 C, 0.4 ns uncertainty
     - slack >= 0 in ``func`` and ``shift``
     - +0.322 ns worst
   * - Hold at ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.054 ns worst
   * - Throughput and carrier loop (bench at 10 ns)
     - >= 200 Msps, loop exactly 17 cycles
     - 200 Msps, 17 cycles
   * - Clock insertion delay and skew at ss
     - <= 3.5 ns, <= 0.6 ns
     - clk 2.595 to 2.851 ns, skew 0.256 ns
   * - Clock-pin slew at tt (sign-off's figure, flop pins)
     - <= 150 ps
     - 145.5 ps
   * - Hold buffers
     - < 8% of cell area
     - 0.67%
   * - Static drop at full load
     - <= 3% per rail
     - VDD 0.70%, VSS 0.68%
   * - Power on the workload and at full load, tt
     - none set
     - 144.0 mW and 211.0 mW (1.5: 140.0 and 205.6)
   * - Line and branch coverage, mutants
     - release bars
     - 99.7% and 99.6%, 28 of 30 and 18 of 20
   * - Abstract against release 1.5, own check
     - every port on its edge, in its order
     - 186 pins, 3 edges, same order
   * - Routed netlist against RTL, own run
     - every point proved
     - 716 of 716 compare points

Release 1.6's database rebuilt from commit 036d4f3 on 8 threads equals that of
run r24, and its full hash stands in ``signoff/routed.sha256`` (run r25).

What is open
============

The SRAM clock pins see up to 194.0 ps of clock slew at tt (release 1.5:
181.3 ps), above the 150 ps that sign-off holds the flop clock pins to
(design review R16-2). No check of release 1.6 measures them, and the SRAM
read figures stay estimates outside the macro view's tables. Release 1.7
gives these pins drivers of their own. The two loop targets of the model,
``loop_lock_time`` and ``loop_acquisition``, stand in ``signoff/pending`` as
for releases 1.4 and 1.5, and the four mutants that survive in every release
survive here too. The integration notes (Release 1.6) give the power of each
mode, the SRAM timing budget and the duty-cycle window.
