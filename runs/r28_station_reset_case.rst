=====================================================================
r28: release 1.7 rebuilt, and the station reset case on its RTL
=====================================================================

The machine's build folder was empty at the start of this run, so releases
1.6 and 1.7 were rebuilt from commit 817755d on 8 threads (``make
sramclock-views``, 14.5 minutes from the approved cell views to release 1.7's
views, synthesis included). Both routed databases equal their earlier runs,
release 1.6's its record and release 1.7's the database of runs r26 and r27:

.. code-block:: text

   ae43e3c6c4fe3e173fd1043a4591fc78e6a885a6bb6e99bbc37fffa3a5e5d5f6  build/compact/pnr/7_final.odb
   8f606ead5a29bd6c6ec5f665ece9f765a65a27aacf577b5eeb4cdc5a98f8b8e2  build/sramclock/pnr/7_final.odb

Release 1.7's hash now stands in ``signoff/routed.sha256``, so that release
1.8, a fix on that database, starts from a held database.

Cause
=====

A ring station decides its answer at byte 3 from ``core_running_seen``, the
output of the two-flop synchronizer that only the ring reset clears. For two
to three ``ring_clk`` edges after ``rst_n`` falls the station still sees the
core running. It then answers a write OK and drops it at byte 7, and answers a
read of its held word OK with a word fetched before the reset (plan, Release
1.8, core reset at the ring stations, Cause).

The new case ``reset_station`` (``tests/station_reset_cases.py``, commit
772406f) sends a write and a read of a held word to each station in 42
trials, with byte 3 at each ``ring_clk`` edge from three before to three after
the fall of a 200 ns core reset, and the fall 6.2 ns to 46.2 ns ahead of the
next ring edge. It requires OK before the fall and ERROR from the first edge
after it, and reads every register back at its reset value after the sweep.
The bench's reset operation lowers ``rst_n`` 1 ps after a falling ``clk``
edge, so at 10 ns the fall lies at least 3.8 ns from every ring edge and each
trial has one right answer. Run r29 later allowed either answer in the one
trial whose byte 3 comes 6.2 ns after the fall, inside the 15 ns window that
the interface now gives.

Results
=======

Runs of the simulator at 10 ns with seed 1 on release 1.7's RTL and on that
RTL with ``eco/stationreset_rtl.patch``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - RTL
     - Verdict
   * - ``reset_station``
     - release 1.7
     - BENCH FAIL, OK where only ERROR was allowed
   * - ``reset_station``
     - patched
     - BENCH PASS
   * - ``reset_core,reset_station``
     - release 1.7
     - BENCH FAIL
   * - ``reset_core,reset_station``
     - patched
     - BENCH PASS
   * - ``reset_core``, ``reset_transfer``
     - either
     - BENCH PASS (neither catches the fault)

.. code-block:: text

   [37251000] reset_station: station 0 write +0
   [43201000] mismatch: packet 1000010005001400: answer 1, allowed set 01000
   [118001000] reset_station: station 0 held +0
   [126001000] mismatch: packet 0000010000000000: answer 1, allowed set 01000
   [283201000] reset_station: station 1 held +0
   [291201000] mismatch: packet 4001010000000000: answer 1, allowed set 01000

On release 1.7 the trials at edges +0 and +1 fail. The bench stops after
eight mismatches, before station 2, and a copy of the case with station 2's
trials alone failed the same way. The held reads at +0 and +1 returned
0x00050014 (``BEACON_SELECT``, reset value 0x000C0000) and 0x0000000E
(``MON_SELECT``, reset value 0), words written before the reset.

Not covered by the case: a fall of ``rst_n`` that meets the ring edge itself,
where either answer is right, runs at another clock period or with ring gaps
(the case's edge mapping holds at 10 ns without gaps only, and the script says
so), and the returned word of an OK read, which the packet operation does not
compare. The edges at which the answer turns from ERROR to RETRY after the
release are left out, because the exact edge depends on the synchronizer.
