=====================================
r19: release 1.4, power recovery
=====================================

Release 1.4 lays out release 1.3's function anew with two power measures
(plan, Release 1.4 power). Every figure below is sign-off's own, at tt on the
sustained workload unless a mode is named.

Breakdown of release 1.3
------------------------

``make power-breakdown`` on release 1.3's sign-off power check split its
147.5 mW into 70.9 mW of SRAMs (30.9 of their views' power and 40.0 of the
specification's 4 mW each) and 76.6 mW of logic. The clock network traced in
the timing graph drew 27.2 mW (branch trees 9.5, lane gates and clones 12.5,
leaf buffers 2.7, delay buffers 2.1), and the flops 36.0 mW, 30.9 of it at
their clock pins. Both lane gates were open for the whole run, although
samples arrive for only 102.4 of its 254.9 us. No flop of the routed netlist
lacked a functional load, so no pipeline bit was carried too far.

First layout: the lane gate waits for samples
---------------------------------------------

The first patch only added pipeline activity to the lane gate's enable. Its
layout (``build/power``, 08:45, SHA-256 88896126f1cb49c0) gave:

.. code-block:: text

   SIGNOFF FAIL doppler_tracker_power (not signed off): 30 passed; failed: record
   power_mw=113.52 setup_slack_ns=0.70932 hold_slack_ns=0.078594
   power-port-arrival: slow: release 1.3 2.7632 ns, release 1.4 2.7742 ns, difference +0.0110 ns
   power-port-arrival: fast: release 1.3 1.0953 ns, release 1.4 1.1004 ns, difference +0.0051 ns

The only failure was the missing record. The power modes showed the weakness
that the review (R14-2) then named: the whole saving lay in the time without
samples, and at full load the layout drew 175.6 mW against release 1.3's
175.0 mW.

Second layout: register groups
------------------------------

The second patch added nine gates a lane for 383 held flops. With
``flow/cts.tcl`` as it was, each of the 18 new gates would have had a branch
of its own, four inverter levels deep, which costs more than the groups save,
so the clock tree script now stands such gates at the leaves of the ungated
branch. Their clones were then the latest sinks, and padding towards them put
the port registers late:

.. code-block:: text

   cts: padding 1253 heads towards 2.858 ns
   power-port-arrival: slow: release 1.3 2.7632 ns, release 1.4 2.8923 ns, difference +0.1291 ns, limit 0.050 ns: FAIL
   power-port-arrival: fast: release 1.3 1.0953 ns, release 1.4 1.1446 ns, difference +0.0493 ns, limit 0.050 ns: pass

The tree is now padded towards 2.791 ns, the latest sink of the first
layout's tree, and the group clones stay up to 24 ps later on average:

.. code-block:: text

   cts: latest sink at 2.858 ns, padding towards the set 2.791 ns
   power-port-arrival: slow: release 1.3 2.7632 ns, release 1.4 2.7993 ns, difference +0.0361 ns, limit 0.050 ns: pass
   power-port-arrival: fast: release 1.3 1.0953 ns, release 1.4 1.1146 ns, difference +0.0193 ns, limit 0.050 ns: pass

The floorplan check then failed once, because it held the count of ``SCE``
pins on ``scan_en`` to the flop count, and the 107 group gates and clones
take ``scan_en`` too. It now counts them apart.

``signoff run signoff/doppler_tracker_power.toml --record`` on commit f505733
(layout SHA-256 1250294fc1a6ff3e):

.. code-block:: text

   SIGNOFF PASS doppler_tracker_power: 30 passed; not applicable: rebuilt, levels, faults, record
   power_mw=110 setup_slack_ns=0.6192 hold_slack_ns=0.040838 clock_slew_ps=137.876
   note: not a full proof: 112 of 30101 compare points rest on 20000 random cycles

.. list-table:: Release 1.3 against release 1.4 (sign-off, tt)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - ``power_mw``, workload
     - 147.5
     - 110.0
   * - Logic (``power_mw`` - ``macro_power_mw``)
     - 76.6
     - 53.4
   * - ``clock_power_mw``
     - 27.2
     - 20.8
   * - ``sequential_power_mw``
     - 36.0
     - 19.3
   * - ``combinational_power_mw``
     - 13.4
     - 13.4
   * - ``macro_power_mw``
     - 70.9
     - 56.6
   * - Full load (``make power-modes``)
     - 175.0
     - 171.9
   * - Setup at ss (ns)
     - +0.150
     - +0.619
   * - Hold (ns)
     - +0.065
     - +0.041

The power modes (``make power-modes``, both releases, the same windows) are
in the integration notes. Release 1.3's whole run gave 147.48 mW, equal to its
sign-off. The router's power recovery was tried on the first layout and
dropped: setup fell from +0.570 to +0.098 ns at the flow's extraction for
about 1% of power.

Equivalence
-----------

The project's own equivalence run now proves each release's routed netlist
against its RTL (``make equivalence-routed``). It needed a start from both
resets held for four cycles of each clock, since the lane gates' clones are
latches that can power up apart. All 662 compare points (outputs and SRAM
inputs, registers free) were proved for releases 1.0 to 1.4, none by
simulation, and a netlist with one input pin moved failed (exit 1).

Clean clone
-----------

``make signoff`` on a clean clone of commit 44de6e2 ran from 12:23:43 to
13:50:04 (86 minutes) with three sign-offs side by side. It rebuilt every
database, byte-identical to the project's:

.. code-block:: text

   fe44439672803aba09a898c96fe4799e4ecbb69f2c1f50bb7d703a8767aa14ed  build/pnr/7_final.odb        (1.0)
   dedaed93aa2a69ba3be15a63a488bf6493936aa7eaaff939c5454abe299f0db1  build/eco/pnr/7_final.odb    (1.1)
   b07f9685a01f2778d3845495ffc596f339b6cc4bd66ec762f3297499aad6f598  build/spare/pnr/7_final.odb  (1.2)
   03550584bf34d494982b4d10c535d8069e167584365dab04b9970e19d67f2ce4  build/metal/pnr/7_final.odb  (1.3)
   1250294fc1a6ff3ebedac6738630d38ca5fdb2e3f215b92a8f8a16c73760add2  build/power/pnr/7_final.odb  (1.4)

Releases 1.0, 1.1, 1.3 and 1.4 gave SIGNOFF PASS at the release bars. Release
1.2's routing check was killed by the kernel for memory, with the sign-offs
of 1.0 and 1.1 beside it:

.. code-block:: text

   Out of memory: Killed process 25000 (openroad.bin) total-vm:8899944kB, anon-rss:8493828kB
   ERROR routing      5 of 6 items passed, 440 s
           error rules: openroad exited with -9
   SIGNOFF FAIL doppler_tracker_spare (not signed off): 31 passed; failed: routing

Every own check passed on every layout, with each fault demonstration failing
as it must, and the routed equivalence of all five releases passed. Release
1.2's sign-off was then run again alone in the clone at the release bars,
with 8 cores, from 14:18:58 to 14:45:47, and passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 419 s
   SIGNOFF PASS doppler_tracker_spare: 32 passed; not applicable: rebuilt, levels
 ``make signoff`` now runs two sign-offs at a time; no full run
has repeated that yet.

``.ci/run`` on a clean clone of commit 44de6e2 with an empty ``HOME`` passed
in 413 s, with release 1.4's lock, design and bench checks.

After this run, commit c85fd0d moved the spare procedures that release 1.4's
spare stage had copied from release 1.2's into a file that both source.
``make spare-finish metal-finish power-finish`` in the project then rebuilt
databases byte-identical to the ones above (b07f9685a01f2778,
03550584bf34d494, 1250294fc1a6ff3e). Neither ``make signoff`` nor CI was run
again on the later commits, which change documents, this file split and the
number of sign-offs that ``make signoff`` runs side by side.
