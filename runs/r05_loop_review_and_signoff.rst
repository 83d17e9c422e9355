===========================================================
r05: second loop filter, beacon averaging and full sign-off
===========================================================

Two reviews of the beacon aiding (rows DR-17 to DR-24 of the design review)
changed the loop filter and the beacon estimator before RTL freeze. The PLL
integral path moved into the frequency word, each carrier keeps its own rate
estimate, the beacon is never aided, and the published rate is a 2^-w average
that takes a value only after 127 further locked updates (commits 33e7215 and
the estimator commit after it). The flow ran again from synthesis to GDS, and
the sign-off command in full.

The loop filter change moved the worst synthesis path out of the filter. Its
integrator sum had been the worst path at -1.36 ns by the synthesis tool's
fan-out estimate; afterwards no filter endpoint was among the worst 200. The
design grew by 590 flops (the 32-bit values carried from edge 7, and the rate
carried to edge S+8), and the outline followed at 45% starting utilization.

The full run on commit 780d2f0 (second loop filter, cell LEF copy) passed
every check but one.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  clocks       14 of 16 items passed
     fail slew/func/tt_025C_1v80: 153.46 ps (at most 150),
     u_lane1.registers.local_rdata[18]$_DFFE_PP0P_/CLK; 29 of 9550 pins over
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed

Every clock pin over 140 ps at the typical corner hung on one of ten leaf
clusters of ten sinks, five driven by gate clones (``sdlclkp_4``, the
strongest clock gate) and five by ``clkbuf_4``. A stronger head was no
remedy for the gated ones, so clusters are now capped at eight sinks (commit
ad9c423). On the same placement the clock check then passed, with skew
0.254 ns and insertion 2.367 to 2.621 ns at ss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ten sinks a cluster
     - Eight sinks a cluster
   * - Worst clock-pin slew at tt (ps)
     - 153.46
     - under 150
   * - Pins over 150 ps
     - 29
     - 0
   * - clk skew at ss (ns)
     - 0.294
     - 0.254
   * - Fast-corner hold after the flow's own extraction (ns)
     - +0.095
     - +0.027

The static drop with the grid fed at the west and east ends of its met5
straps was 0.55% on VDD and 0.54% on VSS at the typical corner, against 3%.
