======================================================
r24: make signoff of releases 1.5 and 1.6, clean clone
======================================================

``make signoff`` now rebuilds every release, holds the routed databases of
releases 1.0 to 1.5 to their full hashes, and signs off releases 1.5 and 1.6
with their own checks. It ran from a clean clone of commit a46243b with its
build folder under ``/var/cache``, and ended with exit 0 after 3,343 s
(56 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
   * - Builds: 1.0 to 1.3 in one chain beside 1.4 and 1.5, then 1.6
     - 02:37:20
     - 02:54:34
     - 17
   * - Hashes and their fault run
     - 02:54:34
     - 02:54:39
     - 0
   * - Sign-offs of 1.5 and 1.6 at the release bars, side by side
     - 02:54:39
     - 03:21:21
     - 27
   * - Own checks and routed equivalence of 1.5 and 1.6
     - 03:21:21
     - 03:33:03
     - 12

Releases 1.4 and 1.5 ended at 02:48:05, and release 1.6's build started then
on its own 8 threads, beside the chain of 1.0 to 1.3, which ended at 02:53:43.
Release 1.6's build, synthesis included, ended at 02:54:34. The project's
power-mode, drop, period and equivalence runs of run r23 ran in another folder
during the builds.

Every database equalled its record, and the changed record failed as it must:

.. code-block:: text

   build/power/pnr/7_final.odb: OK
   build/grade/pnr/7_final.odb: OK
   routed-hashes: the 6 databases equal the record
   build/pnr/7_final.odb: FAILED
   routed-hashes-fault: the changed hash was found

Release 1.6's database equalled the one of runs r22 and r23:

.. code-block:: text

   ae43e3c6c4fe3e173fd1043a4591fc78e6a885a6bb6e99bbc37fffa3a5e5d5f6  build/compact/pnr/7_final.odb

Both sign-offs passed at the release bars, their figures equal to the
record:

.. code-block:: text

   SIGNOFF PASS doppler_tracker_grade: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS doppler_tracker_compact: 31 passed; not applicable: rebuilt, levels, faults

The own checks of both releases passed, with each fault run failing as it
must (floorplan with a spare group missing, timing model with a shifted arc,
abstract with two pins swapped on 1.6 and one pin moved on 1.5, port arrival
110 ps later on 1.5). Release 1.6's port arrival was measured at +67.2 ps at
ss and +35.1 ps at ff against release 1.5. Both routed netlists proved equal to
their RTL, 716 of 716 compare points each.

CI
--

``.ci/run`` on a clean clone of commit 607729c, started with ``env -i`` and an
empty HOME once ``make signoff`` had ended, passed in 633 s. It now also
synthesizes release 1.6's netlist, places it and runs its floorplan check
with the fault run on a die larger than the slot, its constraint checks in
both modes and its early sign-off:

.. code-block:: text

   check_floorplan: PASS
   compact-check-placed-fault: the die larger than the slot was found
   SIGNOFF PARTIAL doppler_tracker_compact (not signed off): 5 passed
   ci: every target of make ci passed

Not run here
------------

``make signoff-all`` was not run, so releases 1.0 to 1.4 were held to their
hashes and not signed off again in this run.
