===============================================================
r30: make signoff of releases 1.5 and 1.8, clean clone, and CI
===============================================================

CI
==

``.ci/run`` from a clean clone of commit 2a6c880, with an emptied
environment and an empty HOME, passed in 964 s. It now includes release
1.8's lock, design and bench checks. A one-off equivalence run of run r29
shared the machine during it, on about three cores.

.. code-block:: text

   ci: every target of make ci passed
   real    16m4.843s

After the records of this run and the order check had landed, CI passed again
from a clean clone of commit e4179d4 in 1,084 s, with the machine otherwise
idle. The two runs ran the same targets.

make signoff
============

``make signoff`` from a clean clone of commit 2a6c880, with ``build/`` a
link to an empty folder, ran from 20:01 to 22:02 (120 minutes) and exited 0. The first 30
minutes shared the machine with the one-off equivalence run of run r29.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Builds (20:01 to 20:35, 34 minutes)
     - Releases 1.0 to 1.3 in one chain beside 1.4 and 1.5, then 1.6, 1.7
       and 1.8
   * - Routed databases
     - The 8 databases of releases 1.0 to 1.7 equal the record, and the
       fault run with one hash changed fails as it must. Release 1.8's
       database equals run r29's (b965e7a6...)
   * - Sign-off at the release bars (20:35 to 21:23, 48 minutes, two side by
       side)
     - SIGNOFF PASS for release 1.5 (31 passed) and release 1.8 (32 passed,
       with its fault run and the record of run r29 compared, 17 of 17
       figures)
   * - Own checks of releases 1.5 and 1.8 (21:23 to 22:02, 38 minutes)
     - Every check passed and every fault run failed as it must (floorplan,
       scan, reset X, clock, hold share, views, abstract, pin order, port
       arrival, model arcs, SRAM budget, SRAM clock pins, the core reset
       window at 13.284 ns, masks, views' parasitics). Both routed netlists
       were proved, 716 of 716 compare points each, release 1.8's in 1,417 s
       against 146 s in run r29

.. code-block:: text

   routed-hashes: the 8 databases equal the record
   routed-hashes-fault: the changed hash was found
   SIGNOFF PASS doppler_tracker_grade: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS doppler_tracker_stationreset: 32 passed; not applicable: rebuilt, levels

The clone is at commit 2a6c880, which came before the order check of R18-5
(ecad4eb) and the shared set-up of the two timing checks (a71d9da). The order
check and its fault run were run by hand on the same layout in run r29, and
both checks gave the same figures after a71d9da.

.. code-block:: text

   station_reset_window: worst 13.284 ns at ss_100C_1v60, limit 15.0 ns
   equivalence_report: verdict EQUIVALENT, exit 0, 716 of 716 compare points proved (86 outputs, 570 macro pins), 0 differences, 154 s
   equivalence_report: verdict EQUIVALENT, exit 0, 716 of 716 compare points proved (86 outputs, 570 macro pins), 0 differences, 1417 s
