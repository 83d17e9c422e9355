====================================
r17: metal-only fix of release 1.3
====================================

Release 1.3 connects 60 free spares of release 1.2's routed database to make
the FLL hand-over of the plan (Release 1.3 FLL hand-over). ``make
metal-finish`` ran three times in the project with 4 threads, each from
release 1.2's final database, and the review of the fix (DR-41 to DR-43) read
the third.

Start layout
------------

The fix stage routes through ``flow/incremental_eco.tcl``, which gained a mode
without antenna diodes. That file is an input of release 1.2's spare stage,
so ``make`` rebuilt release 1.2's late stages. Its final database came out
byte-identical to run r15's (``b07f9685a01f2778...``), as did releases 1.0's
and 1.1's, which did not rebuild.

First trial: slew on the long taps
----------------------------------

The first mapping took each bit of A at the D pin of its hit-edge register
and fed it straight to the three gates that use it, with the buffers only on
A[11:7] of the first plan. The fix connected 58 spares and routed 120 nets in
seconds with no router violation and no antenna violation, and no cell was
added. The flow's extraction at ss then showed three nets over the 0.75 ns
limit:

.. code-block:: text

   u_lane0.lock_check.accumulator_pipe[12][6]/D   0.75  0.85  -0.10 (VIOLATED)   hold28089/X, a clkbuf_1
   u_lane1.lock_check.accumulator_pipe[11][6]/Q   0.75  0.83  -0.08 (VIOLATED)
   u_lane1.lock_check.accumulator_pipe[11][7]/Q   0.75  0.78  -0.03 (VIOLATED)

Lane 0's D-pin net of bit 6 is driven by a drive-1 hold buffer, and lane 1's
bits 6 and 7 lie 140 um east of their lock group. Lane 0 now takes bit 6
ahead of the hold buffer, and lane 1 gives bit 6 a NAND and an inverter and
bit 7 the group's easternmost free mux, so that each long leg ends on one
input. That left no net over the limit, but s[1] of lane 0 at 0.73 ns and
A[5] of lane 1 at 0.73 ns.

Third trial: cells nearest to the taps
--------------------------------------

The cells that take s[2] and s[0] in lane 1, s[2] in lane 0 and A[5] in
lane 1 became the free ones nearest to their taps. ``make metal-report``
then gave every changed net 0.73 ns or less at ss (s[1] of lane 0, whose
884 um net the fix lengthens), the two new leaves 106 and 111 ps of clock-pin
slew at tt, and the new scan hops 0.227 to 0.284 ns of hold at ff. The worst
path of the layout, lane 1's ``lock_pipe[12]`` to ``lock_result[13]``, went
from +0.013 ns to -0.009 ns at the flow's extraction (DR-41): one of its nets
was moved by the router and the new sink loaded its clock branch.

Sign-off
--------

``signoff run signoff/doppler_tracker_metal.toml --record`` on commit 2e0024e
(6 cores, 31 minutes) passed every check but one:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  slack        48 of 48 items passed      setup_slack_ns=0.15049 hold_slack_ns=0.064841
   PASS  clocks       16 of 16 items passed      slew/func/tt_025C_1v80 147.72 ps
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed        28 of 30 caught, control 18 of 20
   PASS  goals        9 of 9 items passed        nets_rerouted 134, no cell added, removed, resized or moved
   FAIL  faults       0 of 2 items passed
           fail release_1v1_rtl: no item of bench went from pass to fail
           note: the project is over 3 GB, so its copies lack 119 built files of over 1 MB

The bench did fail on release 1.1's RTL in the fault's copy, but the clean
copy lacked the acquire case's 15.7 MB traffic file, so the same run failed
there as well. Each fault now names that file and the beacon's under
``needs``, and the combined run starts with ``acquire``, so that a fault is
caught by the new case. ``--only bench,faults`` then passed:

.. code-block:: text

   pass release_1v1_rtl: caught by bench:run/test=acquire,lock,cases=cases: BENCH FAIL: acquire: lock tally:
        lane 0 expected 27 carriers locked at the end, seen 12; lane 1 expected 26, seen 10
   pass release_1v0_rtl: caught by bench:run/test=acquire,lock,cases=cases: BENCH FAIL: acquire: lock tally:
        lane 0 expected 27 carriers locked at the end, seen 28; lane 1 expected 26, seen 29

.. list-table:: Release 1.3 against release 1.2 (sign-off, run r14 and this run)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup slack (ns)
     - +0.174
     - +0.150
   * - Hold slack (ns)
     - +0.065
     - +0.065
   * - Clock-pin slew at tt (ps)
     - 147.7
     - 147.7
   * - Static drop, VDD and VSS (%)
     - 0.52, 0.52
     - 0.52, 0.52
   * - Power at tt (mW)
     - 147.4
     - 147.5
   * - Cells, nets rerouted against the start
     - 658 added, 368
     - none added, 134

``make metal-masks`` compared the two GDS files layer by layer: 321 cells
equal in both, 2,039 via instances of the top cell placed differently, and
changed shapes on li1 (276), mcon (276), met1 (3,123), via (1,159), met2
(2,922), via2 (452), met3 (1,138), via3 (152) and met4 (239). The li1 and mcon
shapes are the router's contacts onto the cells' li1 pins.

The own checks of ``make metal-checks`` passed on the layout: the floorplan
with the used spares held to the map, and failing on release 1.2's layout,
where they are still tied; scan trace and shift with chains 5 and 6 one flop
longer (1,322); reset X on the RTL and the routed netlist; clock insertion and
skew at ss; hold-buffer share; approved cells; the timing models against the
block; the abstract equal to release 1.0's; and the views' parasitics against
sign-off's.

Not checked: hold on the new scan hops at sign-off's extraction other than
through its ``slack`` check, and the loop figures on the routed netlist (they
come from the model, which the bench holds the RTL to).
