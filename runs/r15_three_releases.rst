===========================================
r15: three releases from a clean clone
===========================================

``make signoff`` ran on a clean clone of commit 9ae1b58, in a folder beside
the project folder so that the locked limits were in reach, with its own empty
``build`` folder. It rebuilt releases 1.0, 1.1 and 1.2 from their sources with
8 threads, ran the three sign-offs side by side at the release bars
(``--release``, 5 cores each), and then every own check on each layout.

.. list-table:: Wall time (file times of the clone)
   :header-rows: 1

   * - Phase
     - From
     - To
     - Minutes
   * - Synthesis, the three layouts and their views
     - 23:49:03
     - 23:59:10
     - 10.1
   * - Three sign-offs side by side
     - 23:59:10
     - 00:26:54
     - 27.7
   * - Own checks on the three layouts and the analyses
     - 00:26:54
     - 00:29:55
     - 3.0
   * - ``make signoff`` in all
     -
     -
     - 40.9 (2,452 s)

The three routed databases were byte-identical to the project's, and those of
releases 1.0 and 1.1 to run r13's:

.. code-block:: text

   fe44439672803aba  build/pnr/7_final.odb        (release 1.0)
   b83316b8bcd5b33a  build/pnr/7_final.def
   dedaed93aa2a69ba  build/eco/pnr/7_final.odb    (release 1.1)
   d3dcf5f813b03562  build/eco/pnr/7_final.def
   b07f9685a01f2778  build/spare/pnr/7_final.odb  (release 1.2, as in run r14)
   bc93be065f1f0ab8  build/spare/pnr/7_final.def

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1453 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS doppler_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 299 s
   PASS  drc          3 of 3 items passed, 1566 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS doppler_tracker_eco: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       8 of 8 items passed, 310 s
   PASS  drc          3 of 3 items passed, 1626 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 28 s
   PASS  record       17 of 17 items passed, 0 s
   setup_slack_ns=0.1736 hold_slack_ns=0.064841
   SIGNOFF PASS doppler_tracker_spare: 32 passed; not applicable: rebuilt, levels

Each report gives ``release: true`` with nothing left out, and the figures
equal those recorded in the project (setup +0.497, +0.159 and +0.174 ns,
hold +0.065 ns in each). ``signoff/pending`` held the project's own row
``loop_lock_time``, which the command does not judge.

The own checks passed on every layout, with no check failing: the floorplan
check (with the spare set on 1.2), scan trace and shift, reset X on the RTL
and the routed netlist, the clock report at ss, the hold-buffer share, the
approved cells, the views check at ss and ff, the abstracts against 1.0's
and the views' parasitics against sign-off's (+0.00% at ss, tt and ff on 1.1
and 1.2). Each fault demonstration failed as it must: the shifted model arc
(three layouts), the moved pin (1.1 and 1.2), the spare map without group
``lane1_lock`` and the spare flop with a floating clock pin.

A clean clone's ``make ci`` ran in 260 s with an empty ``HOME``, and its new
target ran the 1.2 configuration's lock and design checks.

Releases 1.0, 1.1 and 1.2 are therefore signed off by the sign-off command at
the release bars, with every own check passing. Releases 1.1 and 1.2 are not
signed off against one target of 1.1 that the command does not judge: the
lock times of the loop figures (run r10, ``signoff/pending``).
