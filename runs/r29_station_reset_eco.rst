=====================================================
r29: release 1.8, the stations' core reset fix
=====================================================

Release 1.8 makes each ring station see a core reset at once, as a
metal-only fix on release 1.7's routed database (plan, Release 1.8, core reset
at the ring stations). Two forms were laid out and signed off from the same
start database, on 8 threads.

First form
==========

One spare ``mux2_2`` per station made ``ring_reset & core_reset`` on the
reset pins of the station's ``core_running`` synchronizer, with the core
reset on the select and ``A0`` moved to the low output of the group's tie
cell (3 spares, 17 nets rerouted, no antenna or router violation). Sign-off
failed on ``shift`` alone:

.. code-block:: text

   FAIL  slack        45 of 48 items passed, 185 s
           fail recovery/shift/ss_100C_1v60: -19.781 ns (at least 0), rst_n to u_station_lane0.u_crossing.u_running_sync.first_stage$_DFF_PP0_/RESET_B; 6 of 1271 endpoints miss, by 110.2 ns in all

In ``shift`` the tester drives ``rst_n`` like data up to 20 ns after
``clk``, and ``test_mode`` takes it past the core's ``reset_sync`` to the
stations' flops, a crossing into ``ring_clk`` that ``shift.sdc`` bounds at
12.5 ns from the ``clk`` edge. A bound of one ``shift`` period on that path,
tried next, passed the timing and failed the SDC check against the limit on
every maximum delay:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 461 s
           fail limits/shift: set_max_delay: 50 (at most 12.5)

That run was stopped. The design review of the first form found this and
three more points (R18-1 to R18-4). The clear's path from the port to the
station's registers, which sign-off does not time, reached the answer
register 12.35 ns after the fall of ``rst_n`` at ss, so the interface's
"first ``ring_clk`` edge after the fall" could not hold.

Final form
==========

``test_mode`` now holds the core reset off the stations
(``station_core_rst_n = core_rst_n || test_mode``), so that in scan every ring
flop takes ``ring_rst_n`` alone and the path does not exist in ``shift``. Each
station takes an ``o21ai_2`` and an ``inv_2`` of its spare group:

.. code-block:: text

   metal_eco: 6 spares free and of their types, 24 pins to connect, 6 new nets
   metal_eco: 25 nets changed, 24 marks cleared and set again
   figure antenna_violations 0
   figure router_violations 0
   figure cells_added 0

The interface gives the window as 15 ns, and a new own check,
``scripts/station_reset_window.tcl``, times the clear with the clear arcs
enabled. Sign-off with ``--record`` (35 minutes beside the own checks):

.. code-block:: text

   PASS  faults       1 of 1 items passed, 43 s
   figures: bench_msps=200 bench_loop_cycles=17 ... power_mw=144.05 period_ns=10 setup_slack_ns=0.32236 hold_slack_ns=0.053454 ...
   SIGNOFF PASS doppler_tracker_stationreset: 31 passed; not applicable: rebuilt, levels, record

The fault run builds release 1.7's RTL under release 1.8's bench, and the
bench failed there as it must.

.. list-table:: Release 1.7 and release 1.8 (run r26 and this run)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.7
     - Release 1.8
   * - Station answer at the first ring edge after a core reset
     - OK for two to three edges
     - ERROR at every edge 15 ns or more after the fall
   * - Core reset window at ss, tt and ff
     - none
     - 13.284, 7.102 and 4.612 ns
   * - Setup and hold at sign-off
     - +0.322 and +0.054 ns
     - +0.322 and +0.053 ns
   * - Cells added, removed, resized, moved
     - 10, 0, 0, 0 (against 1.6)
     - 0, 0, 0, 0
   * - Nets rerouted
     - 62
     - 25
   * - Mask layers changed
     - 28
     - 9 (``li1``, ``mcon``, met1 to met4, ``via`` to ``via3``)
   * - Power on the workload at tt
     - 144.0 mW
     - 144.0 mW

Own checks (``make stationreset-checks stationreset-spef-check
stationreset-equivalence-final``) all passed, with their fault runs failing
as they must: floorplan with the spare set, scan trace and shift, reset X on
the patched RTL and the routed netlist, clock insertion 2.545 to 2.851 ns
and skew 0.306 ns at ss, hold buffers 0.67%, approved cells, timing models
against the block, abstract equal to release 1.7's, pin edges and order
against release 1.5's, port arrival +0.3 ps at ss and 0.0 ps at ff, model
arcs within 3.8 ps, SRAM budget 72.07% in both releases, SRAM clock pins
143.6 ps worst at tt, the window check (its fault run at a 5 ns limit
failed), views' parasitics +0.00% at each corner, and the routed netlist's
716 of 716 compare points proved with only ``scan_en`` held.

.. code-block:: text

   station_reset_window: station lane1  107 registers, window 13.284 ns at u_station_lane1.out_data[0]$_DFF_PP0_/D
   station_reset_window: worst 13.284 ns at ss_100C_1v60, limit 15.0 ns
   STATION RESET WINDOW PASS
   equivalence_report: verdict EQUIVALENT, exit 0, 716 of 716 compare points proved (86 outputs, 570 macro pins), 0 differences, 146 s

A second review of the final form found R18-5 to R18-8. In R18-5, when the
clear meets the byte-3 edge of a held read, the answer register and the word
registers could take different views, and only the layout's path order keeps
an OK answer from going out without its word. A new own check
(``scripts/station_reset_order.tcl``, written after the review) times both
paths without derates from their shared route and holds the order with a
margin for a 5% derate after the synchronizer. Its fault run at a 50%
derate fails as it must. The window check first left out the functional
mode's driver and uncertainty (12.818 ns, R18-6).

.. code-block:: text

   station_reset_order: station lane1  margin 0.388 ns, 0.119 ns needed for 5% of 0.980 and 1.400 ns after the synchronizer
   STATION RESET ORDER PASS at ss_100C_1v60
   station_reset_order: station lane0  margin 0.138 ns, 0.044 ns needed for 5% of 0.374 and 0.497 ns after the synchronizer
   STATION RESET ORDER PASS at ff_n40C_1v95

The order check does not derate the parted branches of the ring clock to
the two registers.

A one-off run moved the ``A2`` input of station 0's ``o21ai_2`` from
``test_mode`` to ``scan_en`` in a copy of the routed netlist, to see whether
the own proof, which holds only ``scan_en`` at 0, catches a wrong
``test_mode`` tap (R18-8). It ended without a proof and without a
counterexample, so the check fails on that netlist but does not show the
difference. The checker gave up after 2,403 s with exit 2, as inconclusive:

.. code-block:: text

   equivalence: build/stationreset/tapfault/7_final.v: exit 2

Not run for release 1.8: the full-load power and drop of the power modes,
and a timed simulation of the clear. The case ``reset_station`` holds at
10 ns without ring gaps only.
