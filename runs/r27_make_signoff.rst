======================================================
r27: make signoff of releases 1.5 and 1.7, clean clone
======================================================

``make signoff`` now rebuilds every release, holds the routed databases of
releases 1.0 to 1.6 to their full hashes, and signs off releases 1.5 and 1.7
with their own checks. It ran from a clean clone of commit 7dae1b6 with its
build folder under ``/var/cache``, and ended with exit 0 after 2,913 s
(49 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
   * - Cell views and release 1.0's synthesis
     - 07:02:37
     - 07:02:46
     - 0
   * - Builds: 1.0 to 1.3 in one chain beside 1.4 and 1.5, then 1.6 and 1.7
     - 07:02:46
     - 07:19:26
     - 17
   * - Hashes and their fault run
     - 07:19:26
     - 07:19:32
     - 0
   * - Sign-offs of 1.5 and 1.7 at the release bars, side by side
     - 07:19:32
     - 07:42:23
     - 23
   * - Own checks and routed equivalence of 1.5 and 1.7
     - 07:42:23
     - 07:51:09
     - 9

Releases 1.4 and 1.5 ended at 07:11:48, and the build of release 1.6 and its
ECO started then on its own 8 threads, beside the chain of 1.0 to 1.3, which
ended at 07:16:52. The period run of run r26 ran in the
project's own folder during the builds.

Every database equalled its record, and the changed record failed as it must:

.. code-block:: text

   build/grade/pnr/7_final.odb: OK
   build/compact/pnr/7_final.odb: OK
   routed-hashes: the 7 databases equal the record
   build/pnr/7_final.odb: FAILED
   routed-hashes-fault: the changed hash was found

Release 1.7's database equalled the one of run r26:

.. code-block:: text

   8f606ead5a29bd6c6ec5f665ece9f765a65a27aacf577b5eeb4cdc5a98f8b8e2  build/sramclock/pnr/7_final.odb

Both sign-offs passed at the release bars, their figures within the record:

.. code-block:: text

   SIGNOFF PASS doppler_tracker_grade: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS doppler_tracker_sramclock: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed and every fault run failed as it must. Release 1.7's
lines:

.. code-block:: text

   sram_clock_slew: worst 143.6 ps over 20 pins at tt_025C_1v80
   SRAM CLOCK SLEW PASS
   sram_clock_slew: arrivals -147.7 to +0.1 ps against the reference, 8 pins later
   sramclock-slew-late-fault: the later pins were found
   sramclock-slew-fault: the pins over 150 ps were found
   compare_lef: PASS
   PORT ARRIVAL PASS
   MODEL ARCS PASS: 0 over the 50 ps limit or unmatched
   SRAM BUDGET PASS: high phase 18% to 72%
   compare_masks: 28 layers changed, written to build/sramclock/masks.txt
   compare_spef: PASS: total capacitance +0.00% (limit 2.0%)
   equivalence_report: verdict EQUIVALENT, exit 0, 716 of 716 compare points proved (86 outputs, 570 macro pins), 0 differences, 73 s

The ``+0.1 ps`` pins are unlisted pins, which the check reports without a bar.
Inside ``sramclock-checks`` the slew check ran twice, once on its own and once
as the prerequisite of its late-pin fault run, which cost about a minute. The
fault run now reads the first run's figures (commit 4444846).

CI
--

``.ci/run`` on a clean clone of commit 4444846, started with ``env -i`` and an
empty HOME once ``make signoff`` had ended, passed in 539 s. It now also runs
release 1.7's lock, design and bench checks through its sign-off
configuration (``make sramclock-verify``):

.. code-block:: text

   SIGNOFF PARTIAL doppler_tracker_sramclock (not signed off): 3 passed
   ci: every target of make ci passed

Not run here
------------

``make signoff-all``, which signs off all eight releases, is left for a
session of its own with the machine to itself, as the order asks.
