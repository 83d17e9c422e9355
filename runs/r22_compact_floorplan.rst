=====================================================
r22: hashes of 1.4 and 1.5, and the compact floorplan
=====================================================

Release 1.6 puts release 1.5's block into the chip's slot of at most
4.0 mm2. This run recorded the full hashes of releases 1.4 and 1.5, studied
five settings of the flow at global route, took one of them to a routed
layout to see how far global route's figures hold, and built the chosen
floorplan through to its views.

Hashes of releases 1.4 and 1.5
------------------------------

Before any flow change, releases 1.4 and 1.5 were rebuilt from a clean clone
of commit 6dc6b76, side by side on 8 threads each (11 minutes with both
syntheses). Release 1.4's database equalled the full hash of run r19 and
release 1.5's the 16-digit prefix of run r21, and both full hashes went into
``signoff/routed.sha256`` (commit 453cf14).

.. code-block:: text

   1250294fc1a6ff3ebedac6738630d38ca5fdb2e3f215b92a8f8a16c73760add2  build/power/pnr/7_final.odb
   419f457c6ce20e7c5e2bf57a20b19ea885da9d872e6406f8edd05bbdf2e3cf16  build/grade/pnr/7_final.odb

After the floorplan and tree settings of commit b1b8a82, whose defaults are
meant to leave the earlier releases as they were, the same clone rebuilt both
again and ``sha256sum --check`` passed on both records.

Floorplan study
---------------

Release 1.5's netlist, synthesized at 10.0 ns (36,191 cells, 448,376 um2,
9,759 flops), was taken through the floorplan, placement, the spare stage, the
clock tree and global route with ``make compact-route
COMPACT_PNR_DIR=build/compact/study_X COMPACT_SETTINGS=...``. The core is
2,813.82 um x 1,398.08 um in every run, the starting utilization 61.4%.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - Settings beyond the core
   * - A
     - Release 1.0's rows (north R0, south MX), ``MACRO_ROW_START`` 195,
       ``MACRO_GAP`` 50, ``MACRO_CHANNEL`` 50, 4 threads
   * - B
     - As A with the rows turned (``MACRO_ORIENT`` MX R0), so that the read
       face looks at the band, 4 threads
   * - C
     - As A with the channels screened to 20% (``CHANNEL_DENSITY`` 20),
       4 threads
   * - D
     - As C with 40 um gaps and a 235 um west strip, 4 threads
   * - E
     - As C with the strips beside the rows clocked from the band
       (``CLOCK_STRIP_IN_BAND`` 1), 8 threads

.. list-table:: At global route (``scripts/density_map.py`` on the placed DEF for the densities)
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - D
     - E
   * - Overflowed edges after the iterations, detailed placement
     - 57
     - 58
     - 0
     - 0
     - 0
   * - Overflowed edges, route stage
     - 0
     - 1,013
     - 0
     - 1
     - 0
   * - Tightest area, detailed placement
     - 109% at (179, 428) um
     - 118% at (345, 55) um
     - 103% at (193, 414) um
     - 90% at (1,822, 800) um
     - 103% at (193, 414) um
   * - Band density, mean and 95th percentile
     - 31.8%, 46.7%
     - 32.0%, 46.8%
     - 34.1%, 47.1%
     - 33.5%, 46.9%
     - 34.1%, 47.1%
   * - Row and channel bins, 95th percentile
     - 44.6%
     - 46.0%
     - 16.2%
     - 17.8%
     - 16.2%
   * - Worst setup, ss (ns)
     - +0.234
     - +0.384
     - +0.420
     - +0.329
     - +0.253
   * - Worst hold (ns)
     - +0.150
     - +0.150
     - +0.150
     - +0.150
     - +0.150
   * - ``clk`` arrival at ss, earliest to latest (ns)
     - 2.773 to 3.540
     - 2.811 to 3.703
     - 2.783 to 3.647
     - 2.812 to 3.628
     - 2.815 to 3.172
   * - Latest sink at the trial tree, before padding (ns)
     - 3.152
     - 3.239
     - 3.320
     - 3.376
     - 2.850

Layer usage at E's trial route was met1 18.0%, met2 19.0%, met3 28.5% and
met4 4.6% of the resources.

Global route put every floorplan's latest sink near or above the 3.5 ns cap,
against 3.013 ns for release 1.5's layout, so A was taken on to a routed
layout (``make compact-finish``, 8 threads) to see what the estimate means.
Its routed tree measured 2.615 ns to 3.114 ns at ss (skew 0.499 ns,
``make check-clock``), no router violation remained, and the ECO stage ended
with +0.007 ns of setup at ss:

.. code-block:: text

   eco: before func slow setup slack -0.026 ns
   eco: after func slow setup slack 0.007 ns
   clk           9306      2.716      2.615      3.114    0.499  PASS

The latest sinks were ``u_lane0.delayed_i`` and ``u_lane0.vector.x[3]``,
registers placed in the west strip beside the north row. The tree sorts its
sinks into the band and the two channels by height alone, so it hung them on
the north channel's subtree, whose first cell stands at a row opening and
whose four levels fan out by 1, 2, 2 and 2. The worst setup path,
``u_lane1.admission.sample_q[0]`` to ``u_lane1.vector.y[0][15]``, carried eight
hold buffers (about 1.5 ns) that hold repair had put on the fan-out of the
same register towards such late sinks.

C screened the channels, which took the channel heads from 124 to 54 a lane,
but its latest sink at the trial tree was still 3.320 ns, now
``u_lane0.derotator.y[0]`` and ``u_lane0.vector.x[3]`` in the strip beside the
north row. E clocks every sink west or east of the rows from the band's tree
(``flow/cts.tcl``, ``zone_of``), and its latest sink fell to 2.850 ns
(release 1.5: 2.901 ns) with 24 channel heads a lane, the SRAM read registers.

B's turned rows put the write port's 50 far-edge signals into the channels;
its route stage left 1,013 overflowed edges along the south channel under
lane 1's ``cfg`` SRAM. D's one overflowed edge lies at the band-side west
corner of lane 1's ``cfg`` SRAM, the corner that is tightest in A, C and E as
well, and its setup at global route was 0.09 ns below C's. E was taken.

Chosen layout
-------------

``make compact-views`` on 8 threads built E in ``build/compact/pnr`` in six
minutes. The database at global route equalled study E's, and the routed
layout has no router violation:

.. code-block:: text

   eco: after func slow setup slack 0.186 ns
   eco: after func fast hold slack 0.091 ns
   eco: after shift fast hold slack 0.077 ns
   clk           9306      2.728      2.595      2.851    0.256  PASS
   ring_clk       473      2.230      2.205      2.248    0.043  PASS

The floorplan check first failed on it: the core is 2.013 to 1, against the
2.0 +- 0.01 of releases 1.0 to 1.5, and seven beacon spares stood 61 to 64 um
from their group's centre. That centre had been found anew on the routed
layout, where repair had moved the register nearest to the centre of the
beacon registers, from (2,254.92, 712.64) um to (2,233.76, 688.16) um. The
check now holds release 1.6 to the plan's core and finds the spare centres on
the placed logic, as the spare plan does (commit 42d88ef), and passes.

Not run here
------------

The earlier releases 1.0 to 1.3 were not rebuilt in this run; ``make
signoff`` holds them to their hashes (run r24). Floorplans B, C and D were not
routed.
