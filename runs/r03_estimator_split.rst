===========================================
r03: placement after the estimator split
===========================================

Commit 4c0c22c placed with no failing endpoint at the slow corner with ideal
clocks. The worst path is now inside a vectoring CORDIC stage, two iterations
deep.

.. code-block:: text

   cells 38151
   utilization_pct 46.96
   worst_slack_ns 0.351
   total_negative_slack_ns 0.000
   sram_pin_slew_ns 0.0385
   Startpoint: u_lane0.vector.y[1][17]
   Endpoint:   u_lane0.vector.x[2][16]

The floorplan check passed on this database, and the placed netlist was
proved equal to the RTL. The early sign-off run then failed only its sdc
check, on the scan ports in functional mode, which commit 695be70 gave their
own port entry.

The SRAM address pins are driven through a buffer, an ``inv_16`` and a
``clkinv_16`` within 30 um of the pin. An ``inv_16`` alone gave 0.042 to
0.065 ns, because the SRAM view measures its 0.04 ns limit from 10% to 90%.
The worst estimate at placement is 0.0385 ns. Only the sign-off electrical
check on the routed layout judges it.
