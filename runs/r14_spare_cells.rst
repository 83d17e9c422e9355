==========================================
r14: spare cells of release 1.2
==========================================

Release 1.2 adds the spare set of the plan (Release 1.2 spare cells) to
release 1.1's routed database. ``make spare-finish`` ran three times in the
project with 8 threads, each time from the same start, and the review of the
spare plan (DR-34 to DR-40) came between the first and the second.

Start layouts
-------------

The check scripts' changes for the spares (clock report) are inputs of every
late stage, so ``make`` rebuilt the late stages of releases 1.0 and 1.1. Both
routed databases came out byte-identical to those of run r13:

.. code-block:: text

   fe44439672803aba09a898c96fe4799e4ecbb69f2c1f50bb7d703a8767aa14ed  build/pnr/7_final.odb
   b83316b8bcd5b33aabb24c6ae874a52e2da6ef97aec9da2c0b13c918382b61ba  build/pnr/7_final.def
   dedaed93aa2a69ba3be15a63a488bf6493936aa7eaaff939c5454abe299f0db1  build/eco/pnr/7_final.odb
   d3dcf5f813b0356222f44e8998cdced96e8c4b5b4eba7206f26985eff9e537a0  build/eco/pnr/7_final.def

First trial: groups at each unit's centre
-----------------------------------------

The first plan put each loop group at the centre of all its unit's registers,
with 568 spares and 75 tie cells. The ECO stage placed them with at most
37.8 um of displacement and routed the 75 tie nets with no violation, and the
timing ECO stage found nothing to repair (0.006 ns at the flow's extraction,
as in release 1.1). A partial sign-off (``--only
frozen,goals,equiv,structure,placement,rtl``) passed the frozen table, with
643 cells added, none removed, resized or moved, and 263 nets rerouted. Three
checks then failed:

.. code-block:: text

   clock_report: fault: spare_grid_7_1_sdfxtp_4_1/CLK is on no clock   (66 faults, views)
   scan_chains: fault: 66 scan flops in no chain                        (SCAN TRACE FAIL)
   check_floorplan: spare distance: FAIL: 643 spares, 4 of them beyond ...
     spare_lane0_lock_nor2_2_3 106.7 um from the nearest register

The first two came from the spare flops, whose clock, scan enable and scan
input are tied. The clock report now counts a register apart only when its
clock pin is on a tie cell, and the scan trace can leave out flops whose scan
and clock pins are tied (``SCAN_SPARES``). The third was a fault of the plan:
lane 0's lock detector registers lie in two clusters, and no register lay
within 78 um of their centre.

The review of the plan found the same placement fault for the candidate fix
(DR-34), and six more (DR-35 to DR-40). The plan then put each group at the
register nearest to its registers' centre, the lock groups at the lock
detector's update stage with a reach of 60 um, and gave the lock groups
8 ``mux2_2``, 8 ``a21oi_2`` and 6 flops. That made 580 spares and 77 tie
cells. The goals became at most 670 cells added and 350 nets rerouted.

Second trial: a start cell resized
----------------------------------

With the lock groups at the update stages, the rerouted nets round lane 1's
group slowed the layout's worst path by 28 ps at the flow's extraction:

.. code-block:: text

   Startpoint: u_lane1.lock_check.step_shift[12][2]$_DFF_P_
   Endpoint: u_lane1.lock_check.lock_result[13]$_DFF_P_
   -0.022   slack (VIOLATED)
   eco: resized eco_cell_45 sky130_fd_sc_hd__or3_2 sky130_fd_sc_hd__or3_4

The timing ECO stage resized a cell of release 1.1, which the plan does not
allow (cells resized: none). The ECO stage now marks every start cell not to
be touched, as release 1.1's functional ECO did for release 1.0's cells, so
the timing ECO stage can repair with new buffers only.

Third trial
-----------

The timing ECO stage inserted one buffer on the same path and reached
0.008 ns at the flow's extraction:

.. code-block:: text

   spare_eco: 657 spare cells created, 77 of them tie cells
   [WARNING DPL-9537] ... 8 cell(s) moved over 12 rows, spare_lane1_lock_a21oi_2_6 by 38.1 um
   reroute: 77 nets to route again
   figure router_violations 0
   eco: inserted rebuffer28651 sky130_fd_sc_hd__buf_1
   eco: after func slow setup slack 0.008 ns

First full sign-off
-------------------

``signoff run signoff/doppler_tracker_spare.toml -j 10 --record`` on this
layout (commit 99f5211) passed every check but two:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 496 s
         fail rules/Cut_Spacing/mcon: 6 in .../routing/violations.txt: spare_beacon_tie_0_low at
         2023.940 855.610 um, spare_grid_3_1_tie_1_low at 1444.630 1013.200 um, ... and 3 more
   FAIL  drc          3 of 4 items passed, 1651 s
         fail rule/ct.2: 6 of 'ct.2 : min. mcon spacing : 0.19um' at (1512.42, 537.37) ...
   PASS  slack        48 of 48 items passed
   PASS  frozen       8 of 8 items passed
   PASS  goals        8 of 8 items passed
   setup_slack_ns=0.1647 hold_slack_ns=0.064726 power_mw=147.43
   SIGNOFF FAIL doppler_tracker_spare (not signed off): 29 passed; failed: routing, drc

All six lie inside spare cells whose inputs were all on one tie net: four of
the seven ``fa_2`` (offset 2.24 or 3.16 um into the cell, between the A, B
and CIN pins) and two of the 33 ``xor2_2`` (1.15 um, between A and B). The
router dropped a contact on each of two neighbouring pins of the same net,
closer than 0.19 um, which it allows on one net and the deck does not. The
fix deals the inputs of a group round both outputs of all its tie cells, so
that the inputs of one cell sit on different nets and the router keeps the
contact spacing between them. The number of tie cells stays, and each output
drives at most 12 inputs.

The tie nets double to 154, so the plan's goal on rerouted nets became at most
400: the 154 tie nets and about 190 start nets that the router moves, as in
the first trial.

Fourth trial and sign-off
-------------------------

With the inputs dealt round the tie outputs (commit 6086ef3), the ECO stage
routed 154 tie nets with no violation, and the timing ECO stage again
inserted one buffer on lane 1's lock update path (-0.014 ns before, 0.015 ns
after, at the flow's extraction). Releases 1.0 and 1.1 were rebuilt once more,
because the clock report changed, and came out byte-identical to run r13.

.. code-block:: text

   b07f9685a01f2778  build/spare/pnr/7_final.odb
   bc93be065f1f0ab8  build/spare/pnr/7_final.def

``signoff run signoff/doppler_tracker_spare.toml -j 12 --record``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 255 s
         note: logic: frozen.except allows 70 changes
   PASS  routing      6 of 6 items passed, 387 s
   PASS  ir           2 of 2 items passed, 531 s      (VDD 0.5205 %, VSS 0.5155 %)
   PASS  drc          3 of 3 items passed, 1375 s
   PASS  goals        8 of 8 items passed, 0 s
   setup_slack_ns=0.1736 hold_slack_ns=0.064841 power_mw=147.44
   SIGNOFF PASS doppler_tracker_spare: 31 passed; not applicable: rebuilt, levels, record

The frozen figures were 658 cells added (657 spare and tie cells and the
buffer), none removed, resized or moved, and 368 nets rerouted: the 154 tie
nets and 214 start nets. The run wrote the configuration's figures to
``runs/signoff.csv``.

``make spare-checks`` on the same layout passed every own check:

.. code-block:: text

   check_floorplan: spare counts: pass: 26 of 26 groups mapped, plan 580 cells and 77 tie cells
   check_floorplan: spare ties: pass: 1411 spare inputs, 0 of them not on a tie cell of their own group, largest tie fanout 12 (limit 24)
   check_floorplan: spare distance: pass: 657 spares, 0 of them beyond ...
   check_floorplan: spare face strips: pass: 0 spares within 40 um of the face of 10 SRAMs
   check_floorplan: PASS
   spare-check-floorplan-fault: the missing group was found
   scan_chains: 70 scan flops with SCE, SCD and CLK on tie cells left out
   SCAN TRACE PASS
   SCAN SHIFT PASS
   RESET XCHECK PASS                      (patched RTL and routed netlist)
   clock_report: 70 register clock pins on a tie cell, left out as spares
   clk           9300      2.694      2.587      2.798    0.211  PASS
   spare-clock-fault: the floating clock pin was found
   HOLD SHARE PASS
   views_check: PASS at ss_100C_1v60
   views_check: PASS at ff_n40C_1v95
   check_cells: PASS
   compare_lef: PASS                      (186 pins, 7 obstruction shapes)
   spare-lef-check-fault: the moved pin was found
   compare_spef: PASS: total capacitance +0.00% (limit 2.0%)   (ss, tt, ff)

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - First trial
     - Third trial
     - Fourth trial
   * - Spare and tie cells
     - none
     - 568 and 75
     - 580 and 77
     - 580 and 77
   * - Setup slack, flow's extraction (ns)
     - 0.006
     - 0.006
     - 0.008
     - 0.015
   * - Setup slack, sign-off (ns)
     - +0.159
     - not run
     - +0.165
     - +0.174
   * - Contact spacing violations (sign-off ``drc``)
     - 0
     - not run
     - 6
     - 0
   * - Nets rerouted (sign-off)
     - 580 (against 1.0)
     - 263
     - not kept
     - 368
   * - Cell area, sign-off (um2)
     - 588,140
     - 594,830
     - 5.9504e5
     - 595,043

Not run here: a metal-only fix on the spares (the plan's candidate is not
built in this release), and hold on a new scan hop through a spare flop.
