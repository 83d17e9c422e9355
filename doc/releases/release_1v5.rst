===========
Release 1.5
===========

Release 1.5 is the block's 100 MHz grade in release 1.0's outline. It is
release 1.4's block with the same RTL, function cycle for cycle, ports, pins,
abstract, registers, programming and spare set, synthesized and laid out anew
for a 10.0 ns core clock. Built for 10 ns, synthesis gives the datapath's sums
wider carry networks, which closes every class of release 1.4's late paths
(1,194 ends at 10 ns, up to 1.9 ns late) without an RTL change, so the carrier
loop stays at 17 cycles (plan, Release 1.5, the 100 MHz grade).

Building and signing off
========================

The layout is a full flow from synthesis to GDS in ``build/grade``, with
release 1.0's outline, pins, SRAM placement and grid and release 1.2's spare
set placed before the clock tree. The sign-off configuration is
``signoff/doppler_tracker_grade.toml``, with a frozen table against release
1.4's layout (ports, pins, pin order, outline) and goals on the period, the
bench's throughput and the carrier loop.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make grade-views``
     - The full flow and the hand-off views, with the spare map, in
       ``build/grade/pnr/views/``
   * - ``signoff run signoff/doppler_tracker_grade.toml``
     - The sign-off of the layout (``--record`` records its figures)
   * - ``make grade-checks grade-spef-check grade-equivalence-final``
     - The project's own checks on the layout, the views' parasitics
       against sign-off's, and the proof of the routed netlist against the
       RTL
   * - ``make grade-port-arrival``
     - The mean clock arrival at the port registers against release 1.4
   * - ``make grade-sram-budget``
     - The SRAM timing budget at 10.0 ns

Targets and results
===================

The figures come from sign-off with ``--record`` on the project's layout and
the project's own checks (run r20), and ``make signoff`` from a clean clone
rebuilt that layout byte for byte and signed it off again (run r21). Power and
drop are estimates, because the SRAMs have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Target
     - Limit
     - Measured
   * - Core clock
     - period <= 10.0 ns
     - 10.0 ns; the routed layout also meets 9.61 ns (setup +0.008 ns)
   * - Setup at ss 1.60 V 100 C, 0.4 ns uncertainty
     - slack >= 0 in ``func`` and ``shift``
     - +0.398 ns worst
   * - Hold at ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.079 ns worst
   * - Throughput and carrier loop (bench at 10 ns)
     - >= 200 Msps, loop exactly 17 cycles
     - 200 Msps, 17 cycles
   * - Clock insertion delay and skew at ss
     - <= 3.5 ns, <= 0.6 ns
     - clk 2.612 to 2.814 ns, skew 0.202 ns
   * - Clock-pin slew at tt
     - <= 150 ps
     - 136.0 ps
   * - Hold buffers
     - < 8% of cell area
     - 0.55%
   * - Static drop at full load
     - <= 3% per rail
     - VDD 0.77%, VSS 0.76%
   * - Power on the workload and at full load, tt
     - none set
     - 140.0 mW and 205.6 mW (1.4 at 80 MHz: 110.0 and 171.9)
   * - Line and branch coverage, mutants
     - release bars
     - 99.7% and 99.6%, 28 of 30 and 18 of 20 (run r21)
   * - Routed netlist against RTL, own run
     - every point proved
     - 716 of 716 compare points

``make signoff`` from a clean clone of commit f43488b gave SIGNOFF PASS for
releases 1.4 and 1.5 at the release bars, with every own check passing and
the databases of 1.0 to 1.3 equal to their record and 1.4's equal to run r19's
(run r21). Release 1.5's database rebuilt from commit 6dc6b76 equals that of
run r21, and its full hash now stands in ``signoff/routed.sha256`` (run r22).

Cases of the release
====================

The review of release 1.5 found three situations that the locked testbench
never reaches (design review R15-1 to R15-3). Three new cases
(``tests/grade_cases.py``) cover them, and with release 1.4's lane 0 bypass
case they run inside four of the design file's twelve runs, so they count at
the release.

What is open
============

Release 1.5 misses the same two loop targets of the model as release 1.4,
``loop_lock_time`` and ``loop_acquisition``, which stand in
``signoff/pending``. Their cycle and sample counts are release 1.4's, and
their times in seconds are 0.8 times as long at 100 MHz. The four mutants that
survive in every release survive here too (release 1.0's notes). The
integration notes (Release 1.5) give the power of each mode, the SRAM timing
budget and the clock duty-cycle window at 100 MHz.
