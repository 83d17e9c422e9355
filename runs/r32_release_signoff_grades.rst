============================================================
r32: releases 1.9 and 1.10 at the release bars, and CI
============================================================

With the figures of run r31 recorded in ``runs/signoff.csv`` (commit
045a053), both configurations were signed off at the release bars by ``make
signoff-runs SIGNOFF_CONFIGS="doppler_tracker_powerreset
doppler_tracker_gradereset"``, side by side on 7 cores each, on the final
layouts of run r31 and with the sources made again at that commit, so that
release 1.9's bench ran the shifted ``reset_station_80mhz`` (design review
R19-5). Both passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 65 s
   PASS  drc          3 of 3 items passed, 2969 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 43 s
   SIGNOFF PASS doppler_tracker_powerreset: 32 passed; not applicable: rebuilt, levels

   PASS  bench        16 of 16 items passed, 51 s
   PASS  drc          3 of 3 items passed, 3017 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       1 of 1 items passed, 46 s
   SIGNOFF PASS doppler_tracker_gradereset: 32 passed; not applicable: rebuilt, levels

The fault runs ``release_1v4_rtl`` and ``release_1v5_rtl`` built each source
copy without the station patch and required the bench to fail there, and it
did. The sign-offs took 50 and 51 minutes.

CI
==

``.ci/run`` from a clean clone of commit ca1218d, with an emptied
environment and an empty HOME, passed in 1,087 s, now with the lock, design
and bench checks of releases 1.9 and 1.10:

.. code-block:: text

   ci: every target of make ci passed
   ci: exit 0 after 1087 s

It ran alone on the machine. The aim of 20 minutes is met with 113 s to
spare.

Not run
=======

``make signoff`` in its present form, with three releases to sign off, was
not run from a clean clone. Its builds of releases 1.9 and 1.10 were run
stage by stage in run r31, and release 1.8's database was rebuilt through the
shared rules and equals its hash.
