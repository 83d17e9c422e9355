================================================
r08: ECO stage, views, SRAM budgets and sign-off
================================================

The flow with the 2:1 die and the face strips of r07 ran at 8 threads from the
synthesized netlist to the hand-off views (``make finish views``, flow at
commit fe37e93), through the new ECO stage. ``make signoff
SIGNOFF_FLAGS=--record`` then ran in the project folder at commit 83dde14,
which changes only the Makefile comment and leaves the SRAM read slack out of
the views session, so it rebuilt the views and nothing before them.

Flow
====

Global routing had no overflow at its first pass or after repair, and
detailed routing left no violation (``figure router_violations 0``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - Detailed placement, ideal clocks
     - 40,837
     - +0.320
     -
   * - Global route, after repair
     - 43,010
     - +0.452
     - +0.150 (repair margin)
   * - ECO stage, before, router's extraction
     - same
     - +0.405
     - +0.024 (shift), +0.097 (func)
   * - ECO stage, after
     - same
     - +0.405
     - +0.061 (shift), +0.097 (func)

The ECO stage extracted the routed layout at ss and ff and found no setup, slew,
capacitance or fanout miss, and one hold end under its 0.04 ns margin in the
shift mode at ff. Its hold repair resized one buffer and rerouted two nets:

.. code-block:: text

   eco: before shift fast hold slack 0.024 ns
   eco: repairing hold to a margin of 0.04 ns
   eco: resized rebuffer1254 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_4
   eco: 1 changes
   eco: 2 nets to route again
   eco: after shift fast hold slack 0.061 ns

Sign-off
========

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1360 s
   PASS  goals        4 of 4 items passed
   figures: die_area_um2=5.4384e+06 cell_area_um2=5.8542e+05 power_mw=147.03
   setup_slack_ns=0.49714 hold_slack_ns=0.065038
   SIGNOFF PASS doppler_tracker: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

.. list-table:: Against r06
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - Die
     - 3,289.46 x 1,656.48 um (1.986:1)
     - 3,298 x 1,649 um (2:1)
   * - Setup slack, ss
     - +0.483 ns
     - +0.497 ns
   * - Hold slack, every mode and corner
     - +0.074 ns
     - +0.065 ns
   * - Static drop, VDD and VSS
     - 0.56%, 0.55%
     - 0.52%, 0.51%
   * - Power, tt, workload
     - 147.6 mW
     - 147.0 mW
   * - Cell area without taps
     - 584,971 um2
     - 585,420 um2
   * - Global-route overflow into detailed routing
     - 24 to 32 gcell edges
     - none

The own checks all passed on the final layout: the floorplan check with the
2:1 die, scan shift through all 8 chains (7 of 1,318 flops on ``clk`` and 473
on ``ring_clk``), reset X on the RTL and the routed netlist, the clock report
at ss (``clk`` 2.587 to 2.798 ns, skew 0.211 ns; ``ring_clk`` 1.898 to
1.919 ns, skew 0.021 ns), 618 hold buffers of 2,591 um2 (0.44% of the cell
area), approved cells only, and the views check at ss and ff, whose fault case
failed as it must.

Hold by class
=============

``make hold-classes`` lists the 20 worst hold paths at ff in each mode on the
router's extraction. In ``func`` the scan shift class sets the worst slack
(0.097 ns, ``u_lane1.integral_shift[0]`` to the SCD pin of the next flop in
its chain), just ahead of flop to flop (0.100 ns, the ``flight_id`` shift
register of the admission unit). In ``shift`` the port class sets it (0.062 ns,
the removal check of ``ring_rst_n`` at the first stage of its reset
synchronizer).

.. list-table:: Worst hold slack by class at ff, router's extraction (ns)
   :header-rows: 1

   * - Class
     - ``func``
     - ``shift``
   * - Scan shift
     - 0.097
     - 0.097
   * - Flop to flop
     - 0.100
     - 0.100
   * - Port
     - 0.139
     - 0.062
   * - Flop to SRAM input
     - 0.161
     - 0.161
   * - Crossing
     - 0.191
     - 0.191
   * - SRAM output to flop
     - 6.508
     - 25.258

Sign-off, on its own extraction, gives the same two ends: 0.078 ns for the
scan shift path and 0.065 ns for the ``ring_rst_n`` removal in ``shift`` at ff,
the worst hold slack of the run. The margin is enough for both. Each slack is
what remains after the 50 ps hold uncertainty and the 5% early derate, at the
fast corner with minimum RC. The ``ring_rst_n`` check is timed with the
specification's 0 ns minimum input delay, so any hold time that the tester
gives the reset adds to it. The SRAM reads, which the specification names as
the hold risk, start on the falling edge, so their hold check is half a period
away and has over 6 ns, and the flop-to-SRAM paths keep 0.137 ns with the SRAM
scaled to the kit's ff ratios. No margin was added.

SRAM budgets
============

``make sram-budget corner-ratios`` timed every SRAM pin class in both lanes.
The worst SRAM setup slack at ss is 3.898 ns (``dout1`` of lane 0) and the
worst SRAM hold slack at ff 0.161 ns (``din0`` of lane 1), on the typical-only
view with its 10% derate. With the SRAM's delays and checks scaled by the
kit's ratios (1.945 and 2.298 at ss, 0.631 and 0.565 at ff) they become 3.538
and 0.137 ns, so no SRAM path needed a layout change. The integration notes
give the SRAM timing that the layout tolerates, and the plan the ratios.

The scripts read the router's extraction. On the routed layout of r06 they
gave sign-off's slacks to 1 ps with sign-off's own SPEF files, and on the
router's SPEF 0.109 ns less setup at ss and 0.017 ns more hold at ff, because
the router's extraction gives about 8% more wire capacitance at ss.

Views
=====

``make views`` wrote the GDS, the LEF abstract (80 kB, met1 to met4 obstructed
over the outline, the met5 straps as pins), the netlists with and without
supply ports, Liberty and SPEF at ss, tt and ff, and the SDC of each mode.
``make views-check`` matched every input group within 2 ps at ss and ff. The
outputs read lower in the models by the block's CRPR credit (0.043 ns for
``dm`` and 0.089 ns for ``ring_out`` at ss), which one model cell cannot carry.

Not checked
===========

Neither the SRAM budget nor the views check was run on sign-off's own
parasitics of this layout. The typical and fast SRAM figures rest on the
typical-only view.
