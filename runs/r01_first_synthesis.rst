==========================================
r01: first synthesis and the CORDIC depth
==========================================

The whole design was synthesized with the approved cells at the slow corner,
with registers kept, at 12, 14 and 16 CORDIC iterations. The RTL was that of
commit f7585a3.

.. list-table::
   :header-rows: 1

   * - ``CORDIC_ITERATIONS``
     - Cells
   * - 12
     - 29,443
   * - 14
     - 31,710
   * - 16
     - 33,734

An iteration costs about 1,070 cells over the four CORDICs, below the
1,300 to 2,200 that the plan allowed, because two iterations share each stage
register and the adders stay ripple-carry where slack allows. At 14 iterations
the synthesized netlist had 8,856 flops and 0.402 mm2 of standard cells.

The first placement (r02) came to 38,293 cells at 14 iterations, against the
plan's 38,000, so ``CORDIC_ITERATIONS`` stays at 14. Neither 12 nor 16 was
placed.
