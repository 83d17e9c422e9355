===========================================
r18: four releases from a clean clone
===========================================

``make signoff`` ran on a clean clone of commit 3256294, in a folder beside
the project folder so that the locked limits were in reach, with its own empty
``build`` folder. It rebuilt releases 1.0 to 1.3 from their sources with 8
threads, ran the four sign-offs at the release bars (``--release``, 5 cores
each, three side by side and the fourth when one ended), and then every own
check on each layout.

A first clean-clone run of commit 7d7e8a3 started the four sign-offs at once
on 3 cores each. Sixteen minutes in, the kernel ran out of the machine's
47 GB and killed a router check of release 1.0's sign-off and a Python
process of another:

.. code-block:: text

   Out of memory: Killed process 15660 (python3) total-vm:12558264kB, anon-rss:8131884kB
   Out of memory: Killed process 20825 (openroad.bin) total-vm:9832420kB, anon-rss:9513352kB
   ERROR routing      5 of 6 items passed, 608 s
           error rules: openroad exited with -9

That run was stopped. ``make signoff`` now runs at most three at a time, as
run r15 did without trouble.

.. list-table:: Wall time (the clone's log)
   :header-rows: 1

   * - Phase
     - From
     - To
     - Minutes
   * - Synthesis, the four layouts and their views
     - 04:44:29
     - 05:01:14
     - 16.8
   * - Sign-offs of 1.0, 1.1 and 1.2 side by side, to the end of the first
     - 05:01:14
     - 05:34:03
     - 32.8
   * - Sign-off of 1.3, started then, to the end of the last
     - 05:34:03
     - 06:08:27
     - 34.4
   * - Own checks on the four layouts and the analyses
     - 06:08:27
     - 06:14:16
     - 5.8
   * - ``make signoff`` in all
     -
     -
     - 89.8 (5,387 s)

The fourth sign-off waits for memory, so the run takes an hour and a half
where four at once would take about an hour.

Every verdict was SIGNOFF PASS at the release bars, with nothing open:

.. code-block:: text

   SIGNOFF PASS doppler_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS doppler_tracker_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS doppler_tracker_spare: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS doppler_tracker_metal: 32 passed; not applicable: rebuilt, levels

.. list-table:: Main figures
   :header-rows: 1

   * - Release
     - Setup (ns)
     - Hold (ns)
     - Power at tt (mW)
   * - 1.0
     - +0.497
     - +0.065
     - 147.0
   * - 1.1
     - +0.159
     - +0.065
     - 147.4
   * - 1.2
     - +0.174
     - +0.065
     - 147.4
   * - 1.3
     - +0.150
     - +0.065
     - 147.5

The four routed databases were byte-identical to the project's, and those of
releases 1.0 to 1.2 to run r15's:

.. code-block:: text

   fe44439672803aba  build/pnr/7_final.odb        (release 1.0)
   dedaed93aa2a69ba  build/eco/pnr/7_final.odb    (release 1.1)
   b07f9685a01f2778  build/spare/pnr/7_final.odb  (release 1.2)
   03550584bf34d494  build/metal/pnr/7_final.odb  (release 1.3)

Every own check passed on every layout: the floorplan and 2:1 die with the
spare set (and the used spares of 1.3 held to the mapping, failing on 1.2's
layout as it must), scan trace and shift, reset X on the RTL and the routed
netlist, the clock report at ss (failing on a floating spare clock pin as it
must), the hold-buffer share, approved cells, the timing models against the
block (failing on a shifted arc as they must), the abstracts against release
1.0's (failing on a moved pin as they must), the views' parasitics against
sign-off's, and the masks that release 1.3 changes (li1, mcon, met1, via,
met2, via2, met3, via3, met4).

``.ci/run`` on a clean clone of commit 3256294 with an empty ``HOME`` ran
``make ci`` in 432 s, with release 1.3's lock and design checks
(``metal-verify``), and every target passed.

After this run, commit 502e919 dropped an unused argument from the fix's
connect command. ``make metal-finish`` in the project then rebuilt release
1.3's database byte-identical (``03550584bf34d494``).
