=======================================================
r25: release 1.6's hash and its SRAM clock pins measured
=======================================================

Release 1.6 was rebuilt from a clean clone of commit 036d4f3 on 8 threads
(``make compact-finish``, 6.5 minutes, synthesis included) before any change
for release 1.7. Its routed database equals the one that run r24 signed off,
and its full hash now stands in ``signoff/routed.sha256`` (commit da315c3),
so ``make signoff`` holds releases 1.0 to 1.6 to their record:

.. code-block:: text

   ae43e3c6c4fe3e173fd1043a4591fc78e6a885a6bb6e99bbc37fffa3a5e5d5f6  build/compact/pnr/7_final.odb

The SRAM clock pins of that layout were then measured by
``scripts/sram_clock_slew.tcl``, with sign-off's parasitics of run r23 at tt
and ss. The check's fault run (``make sramclock-slew-fault``) measures the
same layout with its views' parasitics and must fail. It did, with the same
figures:

.. code-block:: text

   sram_clock_slew: u_lane1.integ_ram.memory/clk1     194.0 ps rise  105.3 ps fall, arrival 1.674 ns, 7 loads, 166 um of wire, driver u_lane1.lane_gate.gate_cell_clone18 over 150 ps
   sram_clock_slew: worst 194.0 ps over 20 pins at tt_025C_1v80
   sram_clock_slew: fail: u_lane1.integ_ram.memory/clk1 has 194.0 ps
   SRAM CLOCK SLEW FAIL
   sramclock-slew-fault: the pins over 150 ps were found

Ten of the twenty pins are above 150 ps at tt, 151.8 ps to 194.0 ps, and
250 ps to 328 ps at ss. The plan (Release 1.7, SRAM clock drivers, Cause)
lists them with their drivers, loads, wires and arrivals. Each shares a
clock-gate clone or an ungated leaf buffer with 5 to 7 registers and 101 um to
166 um of wire. The drivers' own output slews are 114 ps to 145 ps at tt in
the cell library's 20% to 80% measure, and the SRAM view's 10% to 90% measure
reads 4/3 of that at the pin. The other ten pins are at 54.6 ps to
143.6 ps. Nine of them have at most four sinks and 104 um of wire, and the
tenth, lane 1's ``cfg`` ``clk1`` with six sinks and 91 um, is the closest to
the limit at 143.6 ps.

Release 1.5's layout, measured the same way with its views' parasitics,
has 181.3 ps at its worst pin (lane 0's ``freq`` ``clk0``) and five pins
over 150 ps.

The free sites round each pin were counted on the same layout without fill
(the layout tool on the routed database): the row just outside the SRAM edge at
each failing pin holds 1 um to 7 um of cells within 20 um of the pin, so 70
to 83 of its 86 sites are free.

Not checked in this run: the pins' slews at ff, and the SRAM view's
behaviour with clock transitions beyond its tables, which stop at 40 ps.
