=======================================
r20: release 1.5, the 100 MHz grade
=======================================

Release 1.5 closes release 1.4's function at a 10.0 ns core clock (plan,
Release 1.5, the 100 MHz grade). Every figure below is at ss with sign-off's
extracted parasitics unless a corner is named.

Release 1.4 at 10 ns
--------------------

``scripts/path_classes.tcl`` timed release 1.4's routed layout at
``CORE_PERIOD=10.0`` with the parasitics of its own sign-off. 1,194 ends were
late, every one in the datapath:

.. code-block:: text

   path_classes: 7_final at 10.000000 ns, extracted, ends below 0.0 ns
   path_classes: vectoring CORDIC                    375   -1.894  -356.823     23
   path_classes: derotating CORDIC                   422   -1.882  -403.418     23
   path_classes: discriminator products              115   -1.880  -132.262     23
   path_classes: loop filter and beacon aiding       186   -1.867  -159.619     20
   path_classes: NCO phase update                     28   -1.746   -24.679     23
   path_classes: beacon estimator                     45   -1.251   -32.123     23
   path_classes: lock detector                        23   -1.087   -10.179     17

The columns are ends, worst and total slack in ns, and the worst path's
depth in cells. SRAM, port, clock gate and crossing paths had no late end.
Every stage of release 1.4 was built for 12.5 ns, with the smallest carry
networks that met it.

Study: release 1.4's RTL built for 10 ns
----------------------------------------

``make grade-cts`` synthesized release 1.4's RTL at 10.0 ns and placed it with
release 1.0's floorplan, release 1.2's spare set and release 1.4's tree
settings. Synthesis's own estimate missed 10 ns by 0.06 ns on an output port
path, with 36,191 cells and 448,376 um2 (release 1.4: 33,533 and
430,896 um2 at 12.5 ns). The late ends at global placement, before repair:

.. code-block:: text

   path_classes: 2_place at 10.000000 ns, placement estimate, ends below 0.0 ns
   path_classes: port registers                       10   -2.682   -11.944      2
   path_classes: lane control and monitor              1   -0.751    -0.751     14
   path_classes: derotating CORDIC                    26   -0.689   -12.155     25
   path_classes: vectoring CORDIC                      2   -0.111    -0.126     20
   path_classes: discriminator products                2   -0.069    -0.097     21
   path_classes: loop filter and beacon aiding         2   -0.061    -0.064     22

.. list-table:: Stages of the study layout
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Worst setup slack
     - Hold slack
   * - Global placement
     - 42,544
     - 47.10%
     - -2.682 ns
     -
   * - Detailed placement, after repair
     - 43,121
     - 47.19%
     - -0.034 ns
     -
   * - Clock tree, after repair
     - 45,758
     - 48.13%
     - +0.428 ns
     - +0.150 ns
   * - Global route
     - 46,071
     - 48.12%
     - +0.306 ns
     - +0.150 ns

The trial tree met 10 ns, so no RTL change was made, and the study layout was
taken on to GDS as release 1.5 (``make grade-finish``). Detailed routing ended
with no violation. The ECO stage read setup +0.237 ns and added two hold
buffers for the shift mode.

Sign-off
--------

``signoff run signoff/doppler_tracker_grade.toml --record`` in the project:

.. code-block:: text

   figures: bench_msps=200 bench_loop_cycles=17 synth_cells=36191 ... power_mw=140.04 period_ns=10
            setup_slack_ns=0.3978 hold_slack_ns=0.078621 timed_endpoints=45846 exceptions=14
   SIGNOFF PASS doppler_tracker_grade: 30 passed; not applicable: rebuilt, levels, faults, record

Coverage was 99.7% of lines and 99.6% of branches, mutants 28 of 30 and 20
of 20 (the two survivors are release 1.0's, a synchronizer flop without reset
and one lock detector bit). The static drop on the workload was VDD 0.51% and
VSS 0.50%, the clock-pin slew 136.0 ps at tt. The rtl check proved all but 112
of 30,101 compare points, which rest on random cycles, as in earlier releases.

The path classes of the routed layout at 10.0 ns with sign-off's parasitics,
ends below 4 ns:

.. code-block:: text

   path_classes: 7_final at 10.000000 ns, extracted, ends below 4.0 ns
   path_classes: vectoring CORDIC                    651    0.396     0.000     33
   path_classes: NCO phase update                    102    0.397     0.000     19
   path_classes: derotating CORDIC                   747    0.410     0.000     27
   path_classes: loop filter and beacon aiding       534    0.429     0.000     19
   path_classes: lock detector                        56    0.479     0.000     16
   path_classes: discriminator products              165    0.532     0.000     21
   path_classes: beacon estimator                    214    0.678     0.000     31
   path_classes: port registers                      156    0.849     0.000      6
   path_classes: lane control and monitor            774    1.014     0.000     10
   path_classes: clock gate enables                 1029    1.774     0.000      9
   path_classes: SRAM read data to registers         384    2.668     0.000      4
   path_classes: registers to SRAM pins                8    3.144     0.000     17
   path_classes: crossings, core side                  3    3.891     0.000     17

With ``-D period=9.61`` and ``--only slack`` the same layout gave
``setup_slack_ns=0.007798 hold_slack_ns=0.078621``, so it meets 9.61 ns. The
slow timing model's ``minimum_period`` of ``clk`` is 9.604 ns.

Own checks
----------

``make grade-checks``, ``grade-spef-check`` and ``grade-equivalence-final``:

.. code-block:: text

   check_floorplan: PASS
   check_floorplan: spare counts: FAIL: 25 of 26 groups mapped ... group lane1_lock missing   (fault run)
   SCAN TRACE PASS
   SCAN SHIFT PASS
   RESET XCHECK PASS                       (RTL and routed netlist)
   clk           9306      2.692      2.612      2.814    0.202  PASS
   ring_clk       473      2.330      2.324      2.335    0.012  PASS
   hold_share: 0.55 % of cell area, limit 8.0 %
   views_check: PASS at ss_100C_1v60
   views_check: PASS at ff_n40C_1v95
   compare_lef: PASS                        (antenna figures differ on 160 pins)
   compare_spef: PASS: total capacitance +0.00% (limit 2.0%)   (each corner)
   power-port-arrival: slow: release 1.4 2.7993 ns, release 1.5 2.7813 ns, difference -0.0180 ns, limit 0.050 ns: pass
   power-port-arrival: fast: release 1.4 1.1146 ns, release 1.5 1.1029 ns, difference -0.0117 ns, limit 0.050 ns: pass
   equivalence_report: 716 of 716 compare points proved (86 outputs, 570 macro pins), 0 differences

Every fault run failed as it must. The port-arrival fault run first passed:
it moved release 1.5's arrival 60 ps later, and the 18 ps early layout then
stood 42 ps after release 1.4's, within the limit. The fault run now moves the
arrival 110 ps, more than the window of twice the limit (commit 1f00984), and
fails on both layouts.

``make grade-sram-budget`` gives the SRAM budget at 10 ns. The read data may
come at most 3.052 ns after the falling edge at ss (4.278 ns at 12.5 ns), and
the falling edge 2.661 ns late, a high phase of 76.6%.

Power modes and drop
--------------------

The windows of the power modes were derived from bench runs at 10 ns and
checked inside their segments (``make power-windows``). Release 1.4's windows
fail that check at 10 ns (``make power-windows-fault``). The bench for the
windows runs in Verilator from seed 1, as sign-off's power check runs it, so
that both lie on one timeline.

.. list-table:: Power at tt by sign-off's power check (mW, logic in brackets)
   :header-rows: 1

   * - Mode
     - 1.4, 12.5 ns
     - 1.5, 10 ns
     - 1.5 window (ns)
   * - Whole workload
     - 110.00 (53.44)
     - 140.04 (76.27)
     - whole run
   * - Full load
     - 171.93 (100.87)
     - 205.55 (126.77)
     - 84025.1 to 155705.1
   * - Enabled, no samples
     - 66.99 (20.75)
     - 72.40 (24.63)
     - 9221.0 to 73785.1
   * - Lane 0 disabled
     - 121.15 (62.48)
     - 140.99 (77.68)
     - 88345.1 to 92385.1
   * - Both lanes disabled
     - 70.81 (24.52)
     - 77.01 (29.18)
     - 85525.1 to 116245.1

Sign-off's drop check in the full-load window gave VDD 0.774% and VSS 0.763%
for release 1.5, and 0.640% and 0.636% for release 1.4.

Review and new cases
--------------------

The review of the plan (R15-1 to R15-7) showed three situations that no
locked run reaches, each with a one-line RTL change that passes all twelve
runs at 10 ns: a ``slots`` = 0 write between two samples 16 or 18 cycles
apart, a ``MON_SELECT`` write at a write-back's copy edge, and packets at ring
edges 3 and 4 after a ring reset. ``tests/grade_cases.py`` writes one case for
each (``collide_idle``, ``monitor_select``, ``reset_ring_edges``). Each fails
on its change and passes on the RTL at 10 ns:

.. code-block:: text

   BENCH FAIL: collide_idle: station 1 register 00000100: expected 00000000, read 00000005
   BENCH FAIL: monitor_select: station 1 register 00000102: expected 00000082, read 00000182
   BENCH FAIL: reset_ring_edges: packet 4000050000000000: answer 4, allowed set 00100

They follow ``collide``, ``monitor`` and ``reset_ring`` in the runs of
release 1.5's design file. At 12.5 ns the ``collide_idle`` writes land
earlier and miss the exact edge 1, so one of the two changes of R15-1 is
caught only at 10 ns. The clean-clone sign-off of run r21 drew a mutant of
lane 0's bypass copy that survived the twelve runs, which only release 1.4's
``bypass_lane0`` case catches, so that case now follows ``gate``.

Not run or not checked
----------------------

No RTL changed, so no mutant of changed logic exists. ``make signoff-all``
was not run. The power and drop figures rest on the
SRAMs' typical view. A first ``make grade-checks`` was stopped by hand when it
began to rebuild release 1.4's sources for the port-arrival check, because
``flow/power.mk`` had changed; the check then ran with 1.4's views as they
stood.
