=======================================
r02: first placement of the full design
=======================================

The netlist of r01, at 14 iterations, was placed on the floorplan that the
synthesized area gives: core 3242.08 x 1621.12 um at 45.0% starting
utilization, SRAM rows north (R0) and south (MX), eight chains stitched by
location. Clocks were ideal.

Two kinds of path failed.

.. code-block:: text

   worst_slack_ns -9.869
   functional_slack_ns -0.183
   Startpoint: u_global_registers.beacon_select[8]
   Endpoint:   u_beacon_estimator.beacon_rate[17]

The -9.87 ns paths ended at the scan outputs. The functional constraints gave
the scan ports the 20 ns shift budget against the 12.5 ns core clock. In
functional mode the chains carry no data, so the ports now keep the
channelizer and demodulator budgets (5.6 ns in, 6.25 ns out), which the
sign-off configuration states as a port entry of its own.

The -0.18 ns path ran from the beacon select through the carrier compare, the
32-bit frequency step, its saturation and the rate update, all in one cycle.
The lanes now announce each write-back one edge before the SRAM write, and the
estimator registers the selection and the step first, so the rate still
changes at the write edge (r03).

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Functional WNS (ns)
     - -0.183
     - +0.351
   * - Functional TNS (ns)
     - -0.183
     - 0.000
   * - Placed cells
     - 38,293
     - 38,151
