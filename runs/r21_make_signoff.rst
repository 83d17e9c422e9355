=============================================
r21: make signoff of both grades, clean clone
=============================================

``make signoff`` now rebuilds every release, holds the routed databases of
releases 1.0 to 1.3 to the hashes with which they passed sign-off in run r19
(``signoff/routed.sha256``), and signs off the two current grades, 1.4 and
1.5, with their own checks. Three runs were made from clean clones, each with
its build folder under ``/var/cache``. The first two found faults of the
project and were stopped or failed. The third is the one that the README
cites.

First run, commit 8181b92
-------------------------

The builds took 16 minutes: release 1.0 to 1.3 in one chain beside the whole
flows of 1.4 and 1.5, each on 8 threads. The four routed databases of 1.0 to
1.3 equalled the record, and release 1.4's database equalled run r19's
(SHA-256 1250294fc1a6ff3e), so the SDC's new period variable leaves the earlier
releases as they were. While this run signed off, the project found that the
port-arrival fault run passed on release 1.5 (run r20), so the run was stopped
and the fault run fixed (commit 1f00984).

Second run, commit 1f00984
--------------------------

Release 1.4 gave SIGNOFF PASS. Release 1.5 failed only its record check,
because its recorded figures were committed after this commit:

.. code-block:: text

   error run: runs/signoff.csv has no row for doppler_tracker_grade: run once with --record, and commit it
   SIGNOFF FAIL doppler_tracker_grade (not signed off): 30 passed; failed: record

Its mutant check drew a change of lane 0's bypass copy
(``bypass_word_second[4]`` inverted) that survived the twelve runs, and that
only release 1.4's ``bypass_lane0`` case catches. That case now runs inside
release 1.5's ``gate`` run (commit f43488b). The run was stopped during the
own checks.

Third run, commit f43488b
-------------------------

.. code-block:: text

   start Thu Dec 24 22:30:10 UTC 2026
   signoff-builds: build-1.4 ended at 22:42:16
   signoff-builds: build-1.5 ended at 22:42:29
   signoff-builds: build-1.0-to-1.3 ended at 22:49:37
   routed-hashes: the 4 databases equal the record
   routed-hashes-fault: the changed hash was found
   signoff: doppler_tracker_power started on 7 cores at 22:49:41
   signoff: doppler_tracker_grade started on 7 cores at 22:49:41
   SIGNOFF PASS doppler_tracker_grade: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS doppler_tracker_power: 31 passed; not applicable: rebuilt, levels, faults
   signoff: sign-offs ended at 23:20:44
   exit 0 end Thu Dec 24 23:33:27 UTC 2026

.. list-table:: Sign-off at the release bars, run r21
   :header-rows: 1

   * - Figure
     - Release 1.4, 12.5 ns
     - Release 1.5, 10.0 ns
   * - Setup, hold (ns)
     - +0.619, +0.041
     - +0.398, +0.079
   * - Bench, loop
     - 160 Msps, 17 cycles
     - 200 Msps, 17 cycles
   * - Power on the workload
     - 110.0 mW
     - 140.0 mW
   * - Lines, branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Static drop, workload
     - 0.39%
     - 0.51%
   * - Clock-pin slew at tt
     - 137.9 ps
     - 136.0 ps

Release 1.5's survivors are the four of every release (the synchronizer flop
without reset, one lock detector bit, ``lane_enable`` in ``gate_open`` and
the held-tag load, runs r06 and r11). Release 1.4's run drew the bypass copy
change again, which its extra bench catches but which does not count at its
release. Release 1.4's database equalled run r19's again (1250294fc1a6ff3e),
and release 1.5's equalled the project's (SHA-256 419f457c6ce20e7c).

The run took 3,797 s (63 minutes): 19 minutes of builds, 31 of sign-offs and
13 of own checks. Every own check of both grades passed, and each fault run
failed as it must:

.. code-block:: text

   check_floorplan: PASS                                   (1.4 and 1.5)
   SCAN SHIFT PASS, RESET XCHECK PASS, CLOCK REPORT PASS, HOLD SHARE PASS   (1.4 and 1.5)
   views_check: PASS at ss_100C_1v60, at ff_n40C_1v95      (1.4 and 1.5)
   compare_spef: PASS: total capacitance +0.00% (limit 2.0%)   (three corners, 1.4 and 1.5)
   PORT ARRIVAL PASS                                       (1.4 against 1.3, 1.5 against 1.4)
   equivalence_report: verdict EQUIVALENT, exit 0, 716 of 716 compare points proved   (1.4 and 1.5)
   The falling clock edge at the SRAMs can come 2.661 ns late, a high phase of 76.6 % of the 10.00 ns period

CI beside the run
-----------------

``.ci/run`` on a clean clone of commit f43488b, with an empty HOME, passed in
648 s while the second run's sign-offs and then this run's builds used the
machine. It now also runs the lock, design and bench checks of release 1.5.

Not run
-------

``make signoff-all`` was not run, so no full run of all six releases was
timed.
