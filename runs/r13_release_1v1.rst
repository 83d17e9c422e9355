======================================
r13: both releases from a clean clone
======================================

``make signoff`` ran on a clean clone of commit e7b1455, in a folder beside
the project folder so that the locked limits were in reach, with its own empty
``build`` folder and 8 threads. It rebuilt release 1.0 and release 1.1 from
their sources, signed off each at the sign-off command's release bars
(``--release``, which compares the figures with ``runs/signoff.csv`` and
allows nothing open), and ran every own check on each layout.

Both routed databases were byte-identical to those built in the project:

.. code-block:: text

   fe44439672803aba  build/pnr/7_final.odb        (release 1.0, as in runs r08 and r09)
   b83316b8bcd5b33a  build/pnr/7_final.def
   dedaed93aa2a69ba  build/eco/pnr/7_final.odb    (release 1.1, as in run r11)
   d3dcf5f813b03562  build/eco/pnr/7_final.def

Release 1.0:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 149 s
   PASS  record       17 of 17 items passed, 0 s
   setup_slack_ns=0.49714 hold_slack_ns=0.065038 power_mw=147.03
   SIGNOFF PASS doppler_tracker: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

The report gives ``release: true`` and nothing left out. The own checks on
its layout passed as in run r09. Its views now come from the OpenRCX
extraction, and the views check passed at ss and ff (``ring_out`` lower in
the model by its CRPR credit of 0.137 ns at ss).

Release 1.1:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1754 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 29 s
   PASS  record       17 of 17 items passed, 0 s
   setup_slack_ns=0.15872 hold_slack_ns=0.06469 power_mw=147.43
   SIGNOFF PASS doppler_tracker_eco: 32 passed; not applicable: rebuilt, levels

The report gives ``release: true`` and nothing left out. ``signoff/pending``
held the project's own row ``loop_lock_time``, which the command does not
judge. The own checks of ``make eco-checks`` passed on the 1.1 layout:

.. code-block:: text

   check_floorplan: PASS
   SCAN SHIFT PASS
   RESET XCHECK PASS                      (patched RTL and routed netlist)
   clk           9300      2.694      2.587      2.798    0.211  PASS
   HOLD SHARE PASS
   views_check: PASS at ss_100C_1v60
   views_check: PASS at ff_n40C_1v95
   check_cells: PASS
   compare_lef: PASS
   eco-lef-check-fault: the moved pin was found
   compare_spef: PASS: total capacitance +0.00% (limit 2.0%)   (ss, tt, ff)

Release 1.1 is therefore signed off by the sign-off command at its release
bars, with every own check passing. It is not signed off against one target
that the command does not judge: the lock times of the loop figures (run
r10, ``signoff/pending``).
