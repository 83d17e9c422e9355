===================================
r09: release 1.0 from a clean clone
===================================

``make signoff`` ran on clean clones of the project, each in a folder beside
the project folder so that the locked limits were in reach, with its own empty
``build`` folder and 8 threads. It rebuilt every stage from the RTL frozen at
commit 8d32be0 and ran the sign-off command at its release bars
(``--release``), which compares the figures with ``runs/signoff.csv`` of r08
and allows nothing open, then every own check and the analyses.

The first clone was of commit becf7db, the design and flow of r08 with the
release documents.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 114 s
   PASS  clocks       16 of 16 items passed, 177 s
   PASS  ir           2 of 2 items passed, 429 s
   PASS  lvs          10 of 10 items passed, 713 s
   PASS  drc          3 of 3 items passed, 1219 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: die_area_um2=5.4384e+06 cell_area_um2=5.8542e+05 power_mw=147.03
   setup_slack_ns=0.49714 hold_slack_ns=0.065038
   SIGNOFF PASS doppler_tracker: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

The report gives ``release: true`` and nothing left out. The routed DEF and
database were byte-identical to those of r08. The own checks passed:

.. code-block:: text

   check_floorplan: PASS
   SCAN TRACE PASS
   SCAN SHIFT PASS
   RESET XCHECK PASS
   clk           9246      2.693      2.587      2.798    0.211  PASS
   ring_clk       473      1.911      1.898      1.919    0.021  PASS
   hold_share: 0.44 % of cell area, limit 8.0 %
   check_cells: PASS
   views_check: PASS at ss_100C_1v60
   views_check: PASS at ff_n40C_1v95
   views-check-fault: the shifted arc failed as it must

The second clone was of commit 947f3c4, which adds only documents and a
change of the ECO stage and the analyses that shares their extraction set-up
(the ECO stage wrote a byte-identical database and every analysis report was
unchanged in the project). It is the release commit. It gave the same verdict,
figures and own-check results, again with ``release: true``, a routed database
byte-identical to that of r08, and the sign-off command's DRC in 1,174 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1174 s
   PASS  record       17 of 17 items passed, 0 s
   figures: die_area_um2=5.4384e+06 cell_area_um2=5.8542e+05 power_mw=147.03
   setup_slack_ns=0.49714 hold_slack_ns=0.065038
   SIGNOFF PASS doppler_tracker: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

``make ci`` passed on a clean clone of the same commit with an empty home
folder.

Not applicable in both runs: ``frozen`` (no ECO on a frozen database),
``rebuilt`` (no committed view), ``levels`` (one flat level) and ``faults``
(no project fault listed).
