==================
r06: sign-off pass
==================

``make signoff`` ran on a clean clone of commit c9007c8, which raised the hold
margin of the repair from 0.1 ns to 0.15 ns after r05. It rebuilt every stage
from the RTL frozen at commit 8d32be0, ran the sign-off command with
``--record``, then the project's own checks on the final layout.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1600 s
   figures: bench_msps=160 bench_loop_cycles=17 synth_cells=33638
   die_area_um2=5.4489e+06 cell_area_um2=5.8497e+05 power_mw=147.56
   setup_slack_ns=0.4833 hold_slack_ns=0.073534
   SIGNOFF PASS doppler_tracker: 28 passed; not applicable: lock, frozen,
   rebuilt, levels, faults, record

The clone lay outside the project folder, where the locked limits are kept,
so the ``lock`` check was not applicable in that run; ``signoff lock`` passes
on the same files in the project. The own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, routed netlist
     - 8 chains shift (7 of 1,318 flops on ``clk``, 473 on ``ring_clk``)
   * - Reset X, RTL and routed netlist
     - no unknown or nonzero control output after the sweep
   * - Clock insertion and skew at ss
     - ``clk`` 2.533 to 2.754 ns, skew 0.221 ns; ``ring_clk`` 2.076 to
       2.091 ns, skew 0.015 ns
   * - Hold buffers
     - 0.50% of cell area
   * - Approved cells, routed netlist
     - pass

Step ``check-cells-final`` of that run rebuilt the late stages once more after
the sign-off, because the late stage rules expanded ``DONT_USE_FILE`` before
the Makefile set it, so a sub-make wrote different stage stamps. Commit
3937efd defines the views ahead of the includes.

``make signoff`` then ran in the project folder at commit b49f74a, with the
fixed outline and the corrected Makefile. It rebuilt every stage, compared
the figures with the record, and gave the same figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1262 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS doppler_tracker: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

Its own checks passed as before (``hold_share: 683 hold buffers, 2931.6 um2``,
0.50%), and no stage ran again after the sign-off.

The mutants that survive the default draw, and why no test catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - 8, ``sync_2ff`` first stage never reset
     - Matters only if a ring request rises within one clock of the core
       reset's release, which the ring side blocks until the sweep is done
   * - 9, ``lock_detector`` ``half_magnitude_i[12]`` stuck at 0
     - That bit needs a derotated magnitude of 8,192 or more, and the
       derotator's largest output is 4,770
   * - 94, ``lane_input`` ``lane_enable`` stuck at 0 in ``gate_open``
     - The gate opens one edge later, still an edge ahead of the first sample
       that may be admitted; only the timing of ``STATUS`` changes, finer
       than a ring read can see
   * - 108, ``ring_station`` held-tag load inverted
     - The request address and the read data change only at a start, and a
       start drops the held word anyway
