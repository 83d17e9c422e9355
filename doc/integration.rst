===============================
Doppler tracker integration
===============================

``doppler_tracker`` is one hard block for the gateway chip top. It takes the
channelizer's two lanes on its west edge, drives the symbol demodulators from
its east edge, and has its register ring, clocks, resets and test ports on its
south edge. The outline is 3,289.46 um by 1,656.48 um (5.449 mm2), derived in
the plan (Floorplan) from the synthesized area at RTL freeze. The outline, pin
placement and grid are fixed since RTL freeze.

Ports and pin edges
===================

The ports are listed in the interface document (Ports). They sit on three
edges.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Placement
   * - West
     - 66
     - ``ch0_*`` in the north half and ``ch1_*`` in the south half, facing the
       channelizer
   * - East
     - 76
     - ``dm0_*`` in the north half and ``dm1_*`` in the south half, facing the
       demodulators
   * - South
     - 42
     - ``ring_*``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*`` and
       ``test_mode`` west of the south SRAM row, and ``clk`` in gap 2 near the
       middle of the edge

The north edge has no pins. The LEF gives each pin's layer and position. Every
input goes straight into a register beside its pin and every output comes
straight from one, so the block adds no logic between your wire and its
registers.

The block routes its signals on met1 to met4 and obstructs those layers over
its whole area, so no chip signal can cross it. met5 over the block carries
only the shared supply straps.

Clocks and insertion delay
==========================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Insertion delay
   * - ``clk``
     - 80 MHz
     - 20 MHz
     - At most 3.5 ns, skew within 0.6 ns
   * - ``ring_clk``
     - 20 MHz, asynchronous to ``clk``
     - 20 MHz
     - At most 3.5 ns

The channelizer and the demodulators share ``clk`` with the block and time
their ports against it. The block's port budgets are counted from the mean
arrival of the clock at its sinks, so you balance the chip's tree to deliver
the clock at the block's ``clk`` pin earlier than to the channelizer's and
demodulators' registers, by the block's mean insertion delay. The Liberty model
gives that delay for each corner.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Ports
     - External delay
     - What you provide
   * - ``ch*``
     - 5.6 ns
     - Input data valid at the pins at most 5.6 ns after the mean clock
       arrival
   * - ``dm*``
     - 6.25 ns
     - At most 6.25 ns from the pins to the demodulators' registers, their
       setup included
   * - ``ring_in_*``, ``ring_out_*``
     - 20 ns of 50 ns
     - The same, against ``ring_clk``
   * - Every port in ``shift``
     - 20 ns of 50 ns
     - The same, against the shift clocks

In ``func`` the scan ports carry no data, but they keep the same budgets as
the channelizer and demodulator ports (``scan_in`` 5.6 ns, ``scan_out``
6.25 ns), against ``clk`` for chains 0 to 6 and ``ring_clk`` for chain 7.
Minimum external delays are 0 ns, so input data may change no earlier than
the mean clock arrival, and output data may change at the pins from the mean
clock arrival on. The uncertainty is 0.4 ns for setup and 50 ps for hold.

Frequency range
===============

A carrier's NCO frequency word covers +-1/32 cycle per sample, that is
+-9.77 kHz for a one-slot carrier (312.5 ksps) and +-78.1 kHz for an
eight-slot carrier (2.5 Msps). The word wraps beyond that range, so the loop
cannot hold a larger offset. A larger Doppler offset must therefore be removed
ahead of the block by the gateway's ephemeris pre-compensation, so that every
carrier reaches the channelizer within that range. The block then tracks the
residual offset and its rate.

Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asserted asynchronously, and the block
releases each one through its own synchronizer, so you can drive them from
any source. Each must stay low for at least 200 ns with both clocks running.
After ``rst_n`` is released, the block clears its state memory for 256
``clk`` cycles and only then accepts samples and register accesses. You can
reset either domain alone, and the interface document (Resets) gives what each
reset does.

Supply pins and IR drop
=======================

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its
horizontal met5 straps across the whole outline, 1.6 um wide with each net
every 27.2 um, which are shared with the chip's grid. You continue the chip's
met5 grid on the same straps and feed them at their west and east ends, which
is how the block's static drop was analysed.

The block's static drop limit is 3% per rail, counted from the ends of its
met5 straps to the cell rails and SRAM supply pins, with each SRAM at 4 mW.
The drop of the chip's grid up to those strap ends adds to it. Your chip
budget for the block's cells must therefore hold the block's 3% plus the drop
of the chip's grid at the strap ends.

Hand-off views
==============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Routed layout merged with the cells and SRAM macros
   * - LEF
     - Abstract with the outline, pins, met1 to met4 obstructions and the met5
       supply straps
   * - Liberty
     - Timing model at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V,
       -40 C), with the clock insertion delay
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints for ``func`` and ``shift``

The script that builds the restricted cell views from the installed kit comes
with the views. The routed netlist holds only cells of the approved subset and
the SRAM macros. The SRAMs have a typical-only timing view, so every figure in
these views that rests on SRAM timing at ss or ff is an estimate.

Scan ports and test mode
========================

Every flop is a scan flop on one of eight chains. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``ring_clk``, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. In the routed design at RTL freeze chains 0 to 6 hold 1,318
flops each and chain 7 holds 473, and the netlist of each run gives its own
lengths.
Shift runs at 20 MHz on both clocks with
``scan_en`` and ``test_mode`` at 1.

``test_mode`` bypasses both reset synchronizers and holds every clock gate
open. ``scan_en`` holds every SRAM's chip selects inactive, so shift neither
reads nor writes the SRAMs. In functional use you hold ``scan_en`` and
``test_mode`` at 0 and may leave ``scan_in`` at 0 and ``scan_out`` open.
