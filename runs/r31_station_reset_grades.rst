==================================================================
r31: releases 1.9 and 1.10, the station fix on both grades
==================================================================

Releases 1.9 and 1.10 bring release 1.8's station fix to the 80 MHz grade
(release 1.4) and the 100 MHz grade (release 1.5), each as a metal-only
change on its grade's routed database (plan, Releases 1.9 and 1.10). Release
1.4's database was rebuilt first from a clean build folder and equals its
full hash in ``signoff/routed.sha256``, as does release 1.5's. Every layout
run used 4 or 6 threads, every sign-off 7 cores.

First layouts
=============

Both first mappings took the ``o21ai_2`` and ``inv_2`` of the spare group
nearest to each station, as release 1.8 does, with 6 spares, 27 changed nets
and no antenna or router violation in each. Release 1.10 took ``test_mode``
from the loads that release 1.8 uses, on the branch of the reset bypass
multiplexers. Sign-off with ``--record`` failed on that net's edges:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 252 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst spare_grid_2_1_o21ai_2_0/A2 0.9294 ns (at most 0.75), _29486_/S 0.9288 ns (at most 0.75)

The branch is driven by a ``clkbuf_2``, and the taps to the gates of the
global and lane 0 stations added 455 and 564 um to it. Release 1.10's
mapping now takes ``test_mode`` from the test enable of a lane clock gate
near each gate (68, 29 and 46 um), on branches driven by ``buf_4`` cells.
Every other check of that run passed, the window among them (10.404 ns at
ss).

Release 1.9's first layout passed every sign-off check that ran before the
run was stopped, bench, slack, electrical, IR drop and LVS among them. (A
run before it had started without the new case in the sources and failed
the bench on it.) The project's order check failed at ss in both lane
stations:

.. code-block:: text

   station_reset_order: station lane0  margin 0.063 ns, 0.100 ns needed for 5% of 0.970 and 1.029 ns after the synchronizer
   station_reset_order: station lane1  margin 0.043 ns, 0.126 ns needed for 5% of 1.223 and 1.286 ns after the synchronizer
   STATION RESET ORDER FAIL

In both stations the earliest word register was ``word_answer``, whose path
from the synchronizer shares three gates with ``answer``'s and ends through
an ``a22o_2``. The ``out_data`` registers came at least 0.74 ns later than
``answer`` at ss and 0.19 ns at ff. A ``buf_2`` of each lane station's group,
55 and 72 um from ``word_answer``, now drives its data input. The run with
the first layout was stopped, and the sign-off below is that of the final
layout.

Final layouts
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9
     - Release 1.10
   * - Spares used, nets rerouted (sign-off)
     - 8, 32
     - 6, 28
   * - Antenna and router violations after the reroute
     - 0 and 0
     - 0 and 0
   * - Sign-off with ``--record``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup and hold at ss and ff
     - +0.619 and +0.041 ns at 12.5 ns
     - +0.397 and +0.079 ns at 10.0 ns
   * - Core reset recovery at the stations, ``func``, ss
     - +9.126 ns (bound 12.5 ns)
     - +3.971 ns (bound 10.0 ns)
   * - Power on the workload at tt, drop
     - 110.0 mW, 0.39%
     - 140.0 mW, 0.51%
   * - Flop clock-pin slew at tt (sign-off)
     - 137.9 ps
     - 136.0 ps
   * - Window at ss, tt and ff (``make NAME-window``)
     - 9.269, 4.882 and 3.184 ns
     - 10.409, 5.554 and 3.638 ns
   * - Least order margin at ss and ff, and the most needed
     - 0.410 (0.145) and 0.146 (0.046) ns
     - 0.392 (0.135) and 0.139 (0.044) ns
   * - Clock insertion and skew at ss (``check-clock``)
     - 2.611 to 2.819 ns, 0.207 ns
     - 2.612 to 2.814 ns, 0.202 ns
   * - Hold buffers
     - 0.57%
     - 0.55%
   * - Port arrival against the base at ss and ff
     - -0.1 and 0.0 ps
     - -0.3 and -0.1 ps
   * - Model arcs against the base, worst
     - 21.2 ps (``ring_in_data[5]`` setup at ss)
     - 10.5 ps (``ring_clk`` minimum period at ss)
   * - SRAM budget, worst setup at ss and hold at ff
     - 0.480 and 0.093 ns, as release 1.4
     - 0.235 and 0.091 ns (release 1.5: 0.235 and 0.090)
   * - Abstract against the base
     - equal byte for byte
     - equal byte for byte
   * - Mask layers changed
     - 9 (``li1``, ``mcon``, met1 to met4, ``via`` to ``via3``)
     - the same 9
   * - Views' parasitics against sign-off's
     - +0.00% at each corner
     - +0.00% at each corner
   * - Routed netlist against RTL
     - 716 of 716 compare points (201 s)
     - 716 of 716 compare points (209 s)

Every own check of ``make powerreset-checks`` and ``make gradereset-checks``
passed with its fault run: floorplan and spare map, scan shift, reset X on
the RTL and the routed netlist, clock, hold share, views against the block,
LEF, port arrival, model arcs, SRAM budget, window and order. The SRAM clock
pins were measured by hand with release 1.7's script and are as in the base
releases, 183.8 ps worst with six pins over 150 ps in release 1.9 and
181.3 ps with five over in release 1.10. No check holds them for these
grades.

Cases
=====

``reset_station_80mhz`` (``tests/station_reset_cases.py``) is
``reset_station`` at 12.5 ns. Its bench passed on release 1.9's RTL and
failed on release 1.4's, where stations 0 and 2 answered OK at the first
two ring edges after the fall, 26.2 to 88.7 ns after it:

.. code-block:: text

   BENCH FAIL: reset_station_80mhz: packet 1000010005001400: answer 1, allowed set 01000

The design review then found that station 1 met only the leads of 13.7 and
1.2 ns at the first edge after the fall (R19-5), and the rotation was
shifted. The shifted case ran in the release sign-off of run r32.
``reset_station`` failed on release 1.5's RTL in the same way and passed on
release 1.10's.

Not run
=======

The full-load power and drop of the power modes were not run for either
release. ``make signoff`` in its new form was not run from a clean clone.
