=====================================================================
r33: the ring reset bench, and a ring station fault that CI missed
=====================================================================

A ring station whose data register resets to 1 instead of 0
(``rtl/ring_station.sv`` line 259, ``out_data <= 8'd1``) passed every check of
CI at commit 7355935. This run adds the test that was missing and shows it
failing on that change.

Cause
=====

The interface (Ring reset alone) gives ``ring_out_valid``, ``ring_out_sop``
and ``ring_out_data`` as 0 in ring reset. With the fault, ``ring_out_data``
reads 1 throughout a ring reset and for the first edges after its release,
always with ``ring_out_valid`` at 0. A station reads ``in_data`` only with
``in_valid``, so no byte that the ring carries changes, and no register or
answer changes. The only output that shows the fault is ``ring_out_data``
while ``ring_out_valid`` is 0.

The main testbench (``tb/doppler_tracker_tb.sv``) takes ``ring_out_sop`` and
``ring_out_data`` only at edges where ``ring_out_valid`` is 1, and the file is
locked, so none of its cases can see the fault.

Test
====

``tb/ring_reset_tb.sv`` is a second testbench of the same top. It holds
``ring_in`` busy (a byte 0 with sop at every edge) through each reset and
checks that all three ring outputs are 0 at every falling ``ring_clk`` edge
in ring reset whose rising edge came in reset, and 1 ns after
``ring_rst_n`` falls. It runs three resets of 200 ns, the minimum length:

- the power-up reset of both domains,
- a ring reset alone with a packet's bytes 1 to 3 in the three stations
  (byte 1 on ``ring_out``) and byte 4 on ``ring_in``,
- both resets together with bytes 2 to 4 in the stations and byte 5 on
  ``ring_in``.

After each release it sends a packet to station 3, which no station answers,
and requires the same 8 bytes back with sop on byte 0 only. That part also
holds the rule that bytes at the first two edges after the release are not
passed on, because ``ring_in`` still carries a byte at the first edge.

It runs as an ``[[extra_bench]]`` in the sign-off configurations of release
1.0 (``make verify`` in CI, through coverage and mutants) and of releases
1.8, 1.9 and 1.10, each on its own source copy.

Results
=======

Sign-off with ``--only lock,design,bench,coverage,mutants`` at commit
3009318, on the sources as committed and on a copy with the fault planted
(``tests/cases/ring_out_data_reset.patch``):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Configuration
     - As committed
     - Fault planted
   * - ``doppler_tracker`` (release 1.0, ``make verify``)
     - PASS, 137 s; lines 99.72%, branches 99.64%, mutants 93.3% and 90.0%
     - coverage and mutants fail (bench runs of the main bench pass)
   * - ``doppler_tracker_stationreset`` (1.8)
     - PASS; 99.73%, 99.64%, 96.7% and 90.0%
     - coverage fails (mutants not run)
   * - ``doppler_tracker_powerreset`` (1.9)
     - PASS; as 1.8
     - coverage fails (mutants not run)
   * - ``doppler_tracker_gradereset`` (1.10)
     - PASS; as 1.8
     - coverage fails (mutants not run)

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 25 s
           error run: run ring_ns=50.0 of ring_reset_tb does not pass: BENCH FAIL:
           falling edge in ring reset at 51.0 ns: ring_out_valid 0, ring_out_sop 0,
           ring_out_data 01, all must be 0
   ERROR mutants      0 of 1 items passed, 38 s
           error run: with no mutant on, run ring_ns=50.0 of ring_reset_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL: ...

The same bench also fails, in runs by hand with Verilator, on two more
one-line faults in the same reset branch (``out_sop`` and ``out_valid``
reset to 1). On the sources as committed, the mutants and coverage figures equal those of the
main bench alone, since the draw of mutants does not change and the new
bench reaches no line that the main bench leaves out. The survivors are as
before: 8, 9, 94 and 108 in release 1.0's draw. In the draws of releases 1.8,
1.9 and 1.10 three survive (the lock detector's bit 12, ``lane_enable`` in
``gate_open`` and the held-tag load), and sign-off sets the synchronizer
flop without reset aside by rule.

A ``[[fault]]`` entry for this patch was tried and left out. Sign-off judges a
failing run of an extra bench as an error of coverage and mutants, not as a
failed item, and its fault check accepts only a pass turned into a fail
(``no item of coverage went from pass to fail``).

CI
==

``.ci/run`` from a clean clone of commit 3009318, with an emptied environment
and an empty HOME, passed in 749 s, alone on the machine:

.. code-block:: text

   ci: every target of make ci passed
   ci: exit 0 after 749 s

Gate level
==========

Sign-off's gate-level check runs the main bench only. The new bench was run
by hand on release 1.0's synthesized netlist (``make synth`` at this commit,
flattened by sign-off's gate-level check), with all ones and three random
starts at 12.5 ns. Every run printed ``BENCH PASS``, with 3, 5 and 5 checks in
the three resets.

Not run or not covered
======================

- The full sign-offs of releases 1.8, 1.9 and 1.10 (runs r29 to r32) ran
  without this bench and were not run again.
- The CI targets of releases 1.1 to 1.10 run lock, design and bench only,
  which leave extra benches out. CI runs the new bench on release 1.0's RTL
  alone, which is the same file in every release.
- At the release bars an extra bench does not count toward the coverage and
  mutants figures.
- The configurations of releases 1.1 to 1.7 stay as they were signed off.
- The four-state bench runs (``make bench-fourstate``) cover the main bench
  only.
- Outside ring reset, the interface gives no value for ``ring_out_sop`` and
  ``ring_out_data`` while ``ring_out_valid`` is 0, and no test checks them.
