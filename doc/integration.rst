===============================
Doppler tracker integration
===============================

``doppler_tracker`` is one hard block for the gateway chip top. It takes the
channelizer's two lanes on its west edge, drives the symbol demodulators from
its east edge, and has its register ring, clocks, resets and test ports on its
south edge. The outline is 3,298 um by 1,649 um (5.438 mm2), exactly twice as
wide as tall, round the core of 3,269.22 um by 1,634.72 um that the plan
(Floorplan) derives from the synthesized area at RTL freeze. The outline, pin
placement and grid are fixed for releases 1.0 to 1.5, 1.9 and 1.10. Release
1.6 is the same block in a smaller outline of 2,828 um by 1,414 um
(3.999 mm2) for a chip whose slot for it is at most 4.0 mm2, release 1.7 is
release 1.6 with drivers of their own for the SRAM clock pins, and release
1.8 is release 1.7 with ring stations that see a core reset within 15 ns.
Releases 1.9 and 1.10 bring that fix to the 80 MHz grade (release 1.4) and
the 100 MHz grade (release 1.5). Take release 1.9 for an 80 MHz chip and
release 1.10 for a 100 MHz chip in the larger outline, and release 1.8 for a
100 MHz chip in the smaller one.

Every figure below names the run that made it, and the runs are recorded in
``runs/``. Figures that rest on the SRAM's timing are estimates, because
the kit gives the SRAM a typical view only.

Releases 1.9 and 1.10
=====================

Releases 1.9 and 1.10 are the 80 MHz grade (release 1.4) and the 100 MHz
grade (release 1.5) with ring stations that see a core reset within 15 ns, as
drop-ins for their base releases. In releases 1.4 and 1.5 a station saw a
core reset only through its ``core_running`` synchronizer, so for two to
three ``ring_clk`` edges after ``rst_n`` fell it could answer a write OK and
drop it, or serve a held word fetched before the reset. Take release 1.9's
views instead of release 1.4's for an 80 MHz chip, and release 1.10's instead
of release 1.5's for a 100 MHz chip. Nothing that you built round the base
release changes (plan, Releases 1.9 and 1.10).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.9 against release 1.4
     - Release 1.10 against release 1.5
   * - Stays the same
     - Every port, the abstract (the LEF equals release 1.4's byte for byte),
       the port budgets, programming, ``clk`` at 80 MHz, placement, the clock
       tree, the scan chains and their order, the met4 and met5 grid and the
       feed points
     - The same items against release 1.5, with ``clk`` at 100 MHz
   * - Ring stations in core reset
     - As in release 1.8 (Release 1.8 below). The window is 9.269 ns at ss
       (``make powerreset-window``, run r31).
     - As in release 1.8. The window is 10.409 ns at ss (``make
       gradereset-window``, run r31).
   * - Port timing
     - The mean clock arrival at the port registers moves by -0.1 ps at ss
       and 0.0 ps at ff (``make powerreset-port-arrival``). Every delay and
       constraint of the timing models stays within 21.2 ps of release 1.4's
       at ss, tt and ff (``make powerreset-model-arcs``), the largest the
       setup of ``ring_in_data[5]``.
     - -0.3 ps at ss and -0.1 ps at ff (``make gradereset-port-arrival``).
       The models stay within 10.5 ps of release 1.5's (``ring_clk``
       minimum period, ``make gradereset-model-arcs``).
   * - Cells
     - Eight spare cells: an ``o21ai_2`` and an ``inv_2`` beside each station
       drive the resets of its synchronizer, and a ``buf_2`` in each lane
       station drives ``word_answer``'s data input.
     - Six spare cells, an ``o21ai_2`` and an ``inv_2`` beside each station.
   * - Masks
     - Nine layers change (``make powerreset-masks``): ``li1``, ``mcon``,
       met1 to met4 and ``via`` to ``via3``, where 32 nets are routed
       again. The base layers, met5 and ``via4`` are unchanged.
     - The same nine layers (``make gradereset-masks``), where 28 nets
       are routed again.
   * - Views
     - ``build/powerreset/pnr/views/``. The functional SDC carries the core
       reset's path into the stations with its bound.
     - ``build/gradereset/pnr/views/``, with the same SDC addition.
   * - Timing and power
     - Setup +0.619 ns and hold +0.041 ns at sign-off at 12.5 ns, the SRAM
       timing budget of release 1.4 (worst SRAM setup slack 0.480 ns at ss,
       hold 0.093 ns at ff, as release 1.4), 110.0 mW on the workload at tt
       and a static drop of 0.39% on the workload (run r31)
     - Setup +0.397 ns and hold +0.079 ns at 10.0 ns, release 1.5's SRAM
       budget (0.235 ns setup at ss, 0.091 ns hold at ff, release 1.5
       0.090 ns), 140.0 mW on the workload and a static drop of 0.51% (run r31)

The full-load power and drop of releases 1.4 and 1.5 were not measured again.

Release 1.8
===========

Release 1.8 is release 1.7 with ring stations that see a core reset within
15 ns, as a drop-in for release 1.7. In release 1.7 a station saw a core reset
only through its ``core_running`` synchronizer, so for two to three
``ring_clk`` edges after ``rst_n`` fell it could answer a write OK and drop it,
or serve a held word fetched before the reset. Take release 1.8's views
instead of release 1.7's. Nothing that you built round release 1.7 changes
(plan, Release 1.8, core reset at the ring stations).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 1.8 against release 1.7
   * - Stays the same
     - Every port, the abstract (the LEF equals release 1.7's byte for byte), the port budgets, programming,
       ``clk`` at 100 MHz, placement, the clock tree, the scan chains and
       their order, the met4 and met5 grid and the feed points
   * - Ring stations in core reset
     - A station answers ERROR at every ``ring_clk`` edge 15 ns or more
       after ``rst_n`` falls, drops its held word and lowers ``req`` there,
       and may answer OK or ERROR at an edge less than 15 ns after the fall
       (13.284 ns at ss by ``make stationreset-window``, run r29). In release 1.7 it answered OK for two to three edges.
       With ``test_mode`` at 1 the stations see only ``ring_rst_n``, as
       before.
   * - Port timing
     - The mean clock arrival at the port registers moves by +0.3 ps at ss
       and 0.0 ps at ff (``make stationreset-port-arrival``, run r29). Every
       delay and constraint of the timing models stays within 3.8 ps of
       release 1.7's at ss, tt and ff (``make stationreset-model-arcs``).
   * - Cells
     - Six spare cells of the spare set, an ``o21ai_2`` and an ``inv_2``
       beside each station, now drive the resets of the stations'
       synchronizers. No cell is added, removed, resized or moved, and the
       spare map (``doppler_tracker.spares.csv``) gives their use.
   * - Masks
     - Nine layers change (``make stationreset-masks``, run r29): ``li1``,
       ``mcon``, met1 to met4 and ``via`` to ``via3``, where the six cells'
       pins are reached and 25 nets are routed again. The base layers, met5
       and ``via4`` are unchanged.
   * - Views
     - Take the timing views, netlists, SPEF and SDC from
       ``build/stationreset/pnr/views/``. The functional SDC carries the core
       reset's path into the stations with its bound.
   * - Timing and power
     - Setup +0.322 ns and hold +0.053 ns at sign-off at 10.0 ns, the
       same SRAM timing budget (72.07% from the read paths), 144.0 mW on the
       workload at tt and a drop of 0.46% in the workload window (run r29).
       The full-load power and drop of release 1.7 were not measured again.

Release 1.7
===========

Release 1.7 is release 1.6 with clean clock edges at the SRAM clock pins, as
a drop-in for release 1.6. Its function, abstract, pins, port timing, SRAM
timing budget and grid are release 1.6's, so nothing that you built round
release 1.6 changes. Take its views instead of release 1.6's, and use it
wherever you would use release 1.6 (plan, Release 1.7, SRAM clock drivers).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 1.7 against release 1.6
   * - Stays the same
     - Function cycle for cycle, every port, the abstract (the LEF equals
       release 1.6's byte for byte: outline, pin shapes and obstructions),
       the port budgets, programming, the spare set (none used), ``clk`` at
       100 MHz, the scan chains and their order, the met4 and met5 grid and
       the feed points
   * - Port timing
     - The mean clock arrival at the port registers moves by -0.2 ps at ss
       and -0.1 ps at ff (2.848 ns and 1.138 ns, ``make
       sramclock-port-arrival``, run r26). Every delay and constraint of the
       timing models stays within 50 ps of release 1.6's at ss, tt and ff
       (``make sramclock-model-arcs``). The largest change is the
       clock-to-output of ``scan_out[5]`` and ``scan_out[6]``, 39.9 ps
       earlier at ss, and the model's shortest ``clk`` tree path moves
       3 ps.
   * - SRAM clock pins
     - Every pin is within 150 ps of slew at tt in the SRAM view's measure
       (10% to 90%), the worst lane 1's ``cfg`` ``clk1`` at 143.6 ps, against
       194.0 ps and ten pins above 150 ps in release 1.6. Nine pins have a
       driver of their own, and lane 1's ``freq`` ``clk0`` keeps its driver,
       relieved of two registers. No listed pin is clocked later than in
       release 1.6 at ss. The others move by at most 0.1 ps.
   * - SRAM timing budget
     - Kept. The table below gives release 1.7's budget beside release
       1.6's, both from the views' parasitics.
   * - Cells added
     - Nine copies of existing clock drivers (``u_laneN.RAM.clkP_driver``),
       eight of them clones of a lane's clock gate and one a leaf buffer of
       the ungated branch, and the relief copy
       ``u_lane1.freq_ram.clk0_relief``. No cell is removed, resized or
       moved.
   * - Masks
     - 28 layers change (``make sramclock-masks``, run r26): the base layers
       where the ten cells and the refilled rows stand (diffusion, poly,
       wells, implants, ``licon``, ``li1``) and met1 to met4 with their vias.
       met5 and ``via4`` are unchanged.
   * - Views
     - Take the timing views, netlists, SPEF and SDC from
       ``build/sramclock/pnr/views/``.
   * - Timing
     - Setup +0.322 ns and hold +0.054 ns at sign-off at 10.0 ns, as in
       release 1.6. Flop clock-pin slew 138.7 ps at tt (release 1.6:
       145.5 ps). ``clk`` insertion 2.545 to 2.851 ns at ss over every sink,
       SRAM clock pins included, skew 0.306 ns (``check-clock``). The routed
       layout also meets 9.68 ns (setup +0.002 ns),
       as release 1.6 does.
   * - Power
     - 144.0 mW on the workload and 211.1 mW at full load at tt (release 1.6:
       144.0 and 211.0). The drop in the full-load window is 0.70% on
       ``VDD`` and 0.68% on ``VSS``, as in release 1.6 (run r26).

.. list-table:: SRAM timing that releases 1.6 and 1.7 tolerate at 10.0 ns, views' parasitics (run r26, ns)
   :header-rows: 1

   * - Pins
     - Figure
     - Release 1.6, ss and ff
     - Release 1.7, ss and ff
   * - ``addr0``
     - Largest setup, largest hold
     - 5.740, 1.184 and 8.256, 0.360
     - 5.651, 1.184 and 8.220, 0.383
   * - ``addr1``
     - Largest setup, largest hold
     - 3.696, 1.635 and 7.509, 0.537
     - 3.693, 1.658 and 7.508, 0.553
   * - ``din0``
     - Largest setup, largest hold
     - 7.175, 0.458 and 8.781, 0.101
     - 7.081, 0.474 and 8.744, 0.101
   * - ``csb0``, ``web0``
     - Largest setup, largest hold
     - 7.452, 1.096 and 8.854, 0.310
     - 7.363, 1.126 and 8.818, 0.327
   * - ``csb1``
     - Largest setup, largest hold
     - 4.690, 1.923 and 7.944, 0.603
     - 4.558, 1.923 and 7.892, 0.603
   * - ``dout0``
     - Latest read data after the falling edge
     - 3.607 and 4.294
     - 3.607 and 4.294
   * - ``dout1``
     - Latest read data after the falling edge
     - 2.642 and 3.914
     - 2.642 and 3.915

Each figure is the worse lane. The moved SRAM clocks come 96 ps to 148 ps
earlier at ss, so the SRAM input pins at those SRAMs have up to 134 ps less
setup and up to 99 ps more hold, and their read data more time. The setup
tolerances stay above 3.6 ns, far above what the view asks. The read paths
let the falling edge of ``clk`` at the SRAMs come 2.207 ns late at ss, a high
phase of 72.07%, in both releases, and the slow model's pulse widths ask for
1.750 ns high (17.5%). Keep the high phase of ``clk`` at the block between
18% and 72%, as for release 1.6. These figures come from the views'
parasitics, which are extracted as sign-off extracts. Release 1.6's table
below came from the router's extraction, which leaves the read paths about
12 ps more room (2.219 ns, 72.2%). Every SRAM clock transition still lies
beyond the SRAM view's tables, which end at 40 ps, so these figures stay
estimates.

Release 1.6
===========

Release 1.6 is release 1.5, the 100 MHz grade, as a smaller hard macro of
2,828 um by 1,414 um (3,998,792 um2) against release 1.5's 3,298 um by
1,649 um. Its function is release 1.5's cycle for cycle, so your
demodulators, their verification and your register programming need no
change. Use it where the chip gives the block a slot of at most 4.0 mm2, and
release 1.5 where the larger outline fits (plan, Release 1.6, the compact
100 MHz grade).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 1.6 against release 1.5
   * - Stays the same
     - Function cycle for cycle, every port with its direction, each pin on
       its release 1.5 edge and in its release 1.5 order (``make
       compact-pin-check``), the port budgets in ns, registers and
       programming, the spare types and groups of release 1.2's plan (580
       spares and 77 tie cells, placed anew, none used), ``clk`` at 100 MHz,
       ``ring_clk`` at 20 MHz, the scan ports and both scan clocks at 20 MHz
       in ``shift``, the supply pins on met5
   * - Outline and pins
     - Die 2,828 um x 1,414 um, core 2,813.82 um x 1,398.08 um at
       (6.90, 8.16) um. Every pin has a new position on its edge, so take the
       positions from release 1.6's LEF. On the west and east edges each
       lane's pins are about 4.1 um apart across the middle of its half of
       the logic band, and ``clk`` enters the south edge at x = 1,236.71 um.
   * - Abstract
     - New outline, pin shapes and obstructions. The LEF obstructs met1 to
       met4 over the whole block as before.
   * - Grid
     - The met5 straps keep release 1.0's width (1.6 um) and pitch (27.2 um
       a net) and stand at the same heights from the die's south edge (first
       ``VDD`` strap at y = 28.56 um), so your grid meets them at the same
       phase. They are 2,813.82 um long, from x = 6.90 um to 2,820.72 um.
       Sign-off feeds them at both ends (``signoff/doppler_tracker_compact.sources.toml``).
   * - Masks and views
     - Every mask is new. Take the timing views, netlists, SPEF and SDC from
       ``build/compact/pnr/views/``.
   * - Clock arrival at the port registers
     - The mean arrival is 2.849 ns at ss and 1.138 ns at ff, 67 ps and 35 ps
       later than release 1.5's (``make compact-port-arrival``, run r23). The
       port budgets count from release 1.6's own mean arrival, so time the
       ports with release 1.6's views.
   * - Scan
     - The chains hold the same flops in the same number of chains, but in
       a new order, so generate test patterns from release 1.6's netlist.
   * - Timing
     - Setup +0.322 ns and hold +0.054 ns at sign-off at 10.0 ns. ``clk``
       insertion 2.595 to 2.851 ns at ss, skew 0.256 ns, and clock-pin slew
       145.5 ps at tt (run r23). The routed layout also meets
       9.68 ns (setup +0.002 ns, hold +0.054 ns), and the slow model's
       ``minimum_period`` of ``clk`` is 9.678 ns.
   * - Power
     - By mode in the table below.

.. list-table:: Power by mode at tt, sign-off's power check (runs r20 and r23)
   :header-rows: 1

   * - Mode
     - Release 1.5
     - Release 1.6
   * - Sustained workload, whole run
     - 140.0 mW (logic 76.3)
     - 144.0 mW (logic 80.2)
   * - Both lanes at full load
     - 205.6 mW (logic 126.8)
     - 211.0 mW (logic 132.2)
   * - Both lanes enabled, no samples
     - 72.4 mW (logic 24.6)
     - 74.8 mW (logic 27.1)
   * - Lane 0 disabled, lane 1 at full load
     - 141.0 mW (logic 77.7)
     - 144.7 mW (logic 81.4)
   * - Both lanes disabled, clock running
     - 77.0 mW (logic 29.2)
     - 79.5 mW (logic 31.7)

Each figure includes the ten SRAMs at their view's own power plus the
specification's 4 mW each. Release 1.6 runs release 1.5's bench, so its mode
windows are release 1.5's (``make power-modes``). Its logic draws 2.5 to
5.4 mW more than release 1.5's in every mode. Budget your supply and heat
from the full-load figure. Sign-off's drop check in the full-load window of
1.6, fed at its own strap ends, gives VDD 0.70% and VSS 0.68% (release 1.5:
0.77% and 0.76%), well within 3%, so your grid's drop at the strap ends may
take the rest.

.. list-table:: SRAM timing that release 1.6 tolerates at 10.0 ns, run r23 (ns)
   :header-rows: 1

   * - Pins
     - Figure
     - At ss
     - At ff
   * - ``addr0``
     - Largest setup, largest hold
     - 5.674, 1.200
     - 8.272, 0.362
   * - ``addr1``
     - Largest setup, largest hold
     - 3.576, 1.692
     - 7.506, 0.548
   * - ``din0``
     - Largest setup, largest hold
     - 7.177, 0.455
     - 8.795, 0.096
   * - ``csb0``, ``web0``
     - Largest setup, largest hold
     - 7.389, 1.138
     - 8.849, 0.317
   * - ``csb1``
     - Largest setup, largest hold
     - 4.585, 1.944
     - 7.941, 0.607
   * - ``dout0``
     - Latest read data after the falling edge
     - 3.556
     - 4.283
   * - ``dout1``
     - Latest read data after the falling edge
     - 2.647
     - 3.939

Each figure is the worse lane, from ``make compact-sram-budget`` on the
routed layout. The read data at ss binds harder than in release 1.5 (2.647 ns
after the falling edge, against 3.052 ns). The falling edge of ``clk`` at the
SRAMs can come 2.219 ns late, a high phase of 72.2% of the 10.0 ns period,
before a read path fails at ss. The slow model's pulse-width checks ask for up
to 1.773 ns high and 1.265 ns low. Keep the high phase of ``clk`` at the block between 18% and 72%
of the period at every corner (18% to 76% for release 1.5). A characterized
SRAM view for release 1.6 must meet this table.

Release 1.5
===========

Release 1.5 is the 100 MHz grade of the block. Its function is release 1.4's
cycle for cycle, so your demodulators and their verification need no change:
every port carries the same values on the same edges counted in ``clk``
cycles. It is release 1.4's RTL laid out anew for a 10.0 ns ``clk`` (plan,
Release 1.5, the 100 MHz grade). Release 1.4 stays the 80 MHz grade.
Releases 1.10 and 1.9 replace them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.5
   * - Stays the same
     - Function cycle for cycle, ports, pin shapes and order, outline, the
       LEF's pins and obstructions (antenna figures of 160 pins differ from
       release 1.0's), the port budgets in ns, registers and programming, the
       spare set of release 1.2's plan (placed anew, 580 spares and 77 tie
       cells, none used), the ring clock (20 MHz) and the scan clocks
       (20 MHz in ``shift``)
   * - Changes
     - Every mask. The timing views are written at 100 MHz. Power rises with
       the clock (table below). The clock tree's mean arrival at the port
       registers is 18 ps earlier at ss (2.781 against 2.799 ns) and 12 ps
       earlier at ff (1.103 against 1.115 ns) than release 1.4's
       (``make grade-port-arrival``, run r20). The duty-cycle window and the
       SRAM timing budget below are for 10.0 ns. The scan chains hold the
       same flops in chains of the same lengths, but in a new order, so
       generate test patterns from release 1.5's netlist.
   * - Timing
     - Setup +0.398 ns and hold +0.079 ns at sign-off at 10.0 ns. The routed
       layout also meets 9.61 ns (setup +0.008 ns, hold +0.079 ns), and the
       slow model's ``minimum_period`` of ``clk`` is 9.604 ns. ``clk``
       insertion 2.612 to 2.814 ns at ss, skew 0.202 ns; clock-pin slew
       136.0 ps at tt (run r20).

The port budgets are the same figures in ns as for release 1.4: channelizer
data valid at most 5.6 ns after the mean clock arrival, and at most 6.25 ns
from the ``dm*`` pins to the demodulators' registers, their setup included.
At 10.0 ns they leave the block 4.4 ns and 3.75 ns, which it meets. The ring
ports keep 20 ns of the ring clock's 50 ns.

A carrier's loop figures in cycles and samples stay, and those in hertz and
seconds scale with the per-carrier sample rate, 390.625 ksps a slot at
100 MHz against 312.5 ksps at 80 MHz. So a one-slot carrier's NCO range of
+-1/32 cycle per sample is +-12.2 kHz (+-9.77 kHz at 80 MHz), an eight-slot
carrier's is +-97.7 kHz, and a lock time of a given number of samples is 0.8
times as long in seconds. The carrier loop runs 16 cycles from the state read
to the write, 160 ns at 100 MHz.

.. list-table:: Power by mode at tt, sign-off's power check (run r20)
   :header-rows: 1

   * - Mode
     - Release 1.4, 80 MHz
     - Release 1.5, 100 MHz
   * - Sustained workload, whole run
     - 110.0 mW (logic 53.4)
     - 140.0 mW (logic 76.3)
   * - Both lanes at full load
     - 171.9 mW (logic 100.9)
     - 205.6 mW (logic 126.8)
   * - Both lanes enabled, no samples
     - 67.0 mW (logic 20.8)
     - 72.4 mW (logic 24.6)
   * - Lane 0 disabled, lane 1 at full load
     - 121.2 mW (logic 62.5)
     - 141.0 mW (logic 77.7)
   * - Both lanes disabled, clock running
     - 70.8 mW (logic 24.5)
     - 77.0 mW (logic 29.2)

Each figure includes the ten SRAMs at their view's own power plus the
specification's 4 mW each. Each mode's window was derived anew from the 10 ns
runs and lies inside its segment (``make power-modes``). Budget your supply
and heat from the full-load figure. Sign-off's drop check in the full-load
window of 1.5 gives VDD 0.77% and VSS 0.76% (1.4 at 80 MHz: 0.64%), well within
3%, so your grid's drop at the strap ends may take the rest.

.. list-table:: SRAM timing that release 1.5 tolerates at 10.0 ns, run r20 (ns)
   :header-rows: 1

   * - Pins
     - Figure
     - At ss
     - At ff
   * - ``addr0``
     - Largest setup, largest hold
     - 5.053, 1.157
     - 8.033, 0.364
   * - ``addr1``
     - Largest setup, largest hold
     - 3.139, 1.981
     - 7.381, 0.643
   * - ``din0``
     - Largest setup, largest hold
     - 6.907, 0.462
     - 8.733, 0.103
   * - ``csb0``, ``web0``
     - Largest setup, largest hold
     - 6.023, 1.312
     - 8.409, 0.397
   * - ``csb1``
     - Largest setup, largest hold
     - 5.067, 1.829
     - 8.042, 0.537
   * - ``dout0``
     - Latest read data after the falling edge
     - 3.671
     - 4.305
   * - ``dout1``
     - Latest read data after the falling edge
     - 3.052
     - 4.139

Each figure is the worse lane, from ``make grade-sram-budget`` on the routed
layout, read as the section SRAM timing budget explains. The binding figures
at 100 MHz are the read data at ss (3.052 ns after the falling edge, against
4.278 ns at 80 MHz), the ``addr1`` setup at ss (3.139 ns) and the ``din0``
hold at ff (0.103 ns). A characterized SRAM view for a 100 MHz chip must meet
this table, not release 1.4's.

The falling edge of ``clk`` at the SRAMs can come 2.661 ns late, a high phase
of 76.6% of the 10.0 ns period, before a read path fails at ss. The slow
model's pulse-width checks ask for up to 1.741 ns high and 1.254 ns low. Keep
the high phase of ``clk`` at the block between 18% and 76% of the period at
every corner (14% to 81% at 80 MHz).

Release 1.4
===========

Release 1.4 has release 1.3's function, ports, pins, abstract, port budgets,
registers and programming on a new layout that draws less power. Each lane's
clock gate now also closes while no accepted sample is in the lane, so an
idle lane's pipeline and state SRAMs stop, and nine groups of each lane's
registers that hold their value have gates of their own (plan, Release 1.4
power). ``STATUS`` still shows each lane gate's enable as before. Use release
1.4's views: every mask is new, and the timing views' figures change.

.. list-table:: Power by mode at tt, sign-off's power check (``make power-modes``, run r19)
   :header-rows: 1

   * - Mode
     - Release 1.3
     - Release 1.4
   * - Sustained workload, whole run
     - 147.5 mW (logic 76.6)
     - 110.0 mW (logic 53.4)
   * - Both lanes at full load
     - 175.0 mW (logic 103.9)
     - 171.9 mW (logic 100.9)
   * - Both lanes enabled, no samples
     - 129.0 mW (logic 58.2)
     - 67.0 mW (logic 20.8)
   * - Lane 0 disabled, lane 1 at full load
     - 124.2 mW (logic 65.5)
     - 121.2 mW (logic 62.5)
   * - Both lanes disabled, clock running
     - 73.8 mW (logic 27.5)
     - 70.8 mW (logic 24.5)

Each figure includes the ten SRAMs at their view's own power plus the
specification's 4 mW each. Budget your supply and heat from the full-load
figure, because the channelizer delivers a sample in every cycle. The
workload's 110.0 mW holds a long stretch without samples. The static drop
that sign-off reports for release 1.4 (VDD 0.39%, VSS 0.38%) is at the
workload's power. Scaled to full load it is about 0.61%, and your budget must
hold that plus your grid's drop at the strap ends, within 3%.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.4
   * - Stays the same
     - Function, ports, pin shapes and order, outline, the LEF's pins and
       obstructions (antenna figures of 156 pins differ), port budgets,
       registers and programming, the spare set of release 1.2's plan
       (placed anew, 580 spares and 77 tie cells, none used)
   * - Changes
     - Every mask; the timing views' figures; the clock tree, whose mean
       arrival at the port registers is 36 ps later at ss and 19 ps later at
       ff than release 1.3's (limit 50 ps), so a chip tree balanced to
       release 1.3 needs no change
   * - Timing
     - Setup +0.619 ns, hold +0.041 ns at sign-off; clk insertion 2.611 to
       2.819 ns at ss, skew 0.207 ns; clock-pin slew 137.9 ps at tt

Release 1.3
===========

Release 1.3 changes when a carrier's FLL stops. In releases 1.1 and 1.2 the
FLL runs until the carrier is declared locked. In release 1.3 it stops as
soon as the carrier's lock accumulator reaches 3072 >> s, which is the point
where release 1.0 declared lock, about 96 hits in a row from a restart at
every kp, and it runs again whenever the accumulator falls below that level.
The declaration, the lock flag and the loss of lock are release 1.1's. For kp
of 5 and below nothing changes. For a narrow loop (kp 6 to 10) the PLL pulls
in alone between the hand-over and the declaration, so a weak carrier
acquires as often as in release 1.0 instead of losing its pull-in to FLL
noise (plan, Release 1.3 FLL hand-over; loop figures, FLL hand-over of release
1.3). What you see at the ports is the lock flag as before. It comes at
about the same time as in release 1.1 from 7 dB up, and earlier below. After
a carrier with kp of 7 or more loses its lock, the FLL stays off until the
accumulator has fallen below the level again, up to about 300 samples at
kp = 10, where releases 1.0 and 1.1 restart it at once.

The fix is metal-only. Release 1.2's spares, every other cell, the base
layers and the fill are unchanged, and no port, register of the interface,
pin, timing budget or programming step changes. The LEF abstract is release
1.0's. Use the same models, constraints and programming as for 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3
   * - Masks that change
     - li1, mcon, met1, via, met2, via2, met3, via3 and met4
       (``make metal-masks``, run r17). The router reaches the cells' li1
       pins through mcon, so li1 and mcon change with the metal. met5, via4
       and every base layer (well, diffusion, poly, implants, licon) keep
       their shapes, and so does every cell.
   * - Spares used
     - 60 of 580. Lane 0 takes 27 of the 62 spares of its lock group (2
       ``buf_2``, 8 ``mux2_2``, 5 ``nor2_2``, 5 ``inv_2``, 1 ``nand2_2``,
       5 ``a21oi_2`` and 1 ``sdfxtp_4``), and lane 1 the same and one more
       ``nand2_2`` and ``inv_2``. Each lane also takes a ``nor2_2`` and an
       ``inv_2`` of a grid group (``grid_5_1`` for lane 0, ``grid_5_0`` for
       lane 1). ``make metal-summary`` lists the spares used
       and left in each group, and the spare map beside the views has each
       used spare's nets.
   * - Spares left
     - 520. The lock groups keep 35 and 33 cells, with at least two of every
       type but ``buf_2`` and ``mux2_2``, and five flops each. The two grid
       groups keep 12 cells each, and every other group is untouched.
   * - New registers
     - One spare flop in each lane holds the hand-over bit. It is clocked from
       a leaf of the lane's clock gate and stitched into a scan chain of the
       lane, which grows by one flop.
   * - Timing
     - See the targets table of release 1.3's notes
       (``doc/releases/release_1v3.rst``) for sign-off's slack (run r17).

The spare map of release 1.3 (``doppler_tracker.spares.csv`` beside the
views) adds a column ``use`` with the output nets of each used spare, and
``doc/images/spares_used.png`` marks the used spares in white.

Release 1.2
===========

Release 1.2 is release 1.1 with spare cells added to its routed layout, so
that a later fix can be made in the metal and via masks alone. It changes no
function, register, port, pin or timing budget, and the LEF abstract is
release 1.0's (Hand-off views). Use the same models, constraints and
programming as for 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.2
   * - Spare cells
     - 580 cells in 26 groups: inverters, buffers, nand, nor, and-or-invert,
       or-and-invert, xor, xnor, mux2, full and half adders of drive 2, and 70
       drive-4 scan flops, with 77 tie cells. The plan (Release 1.2 spare
       cells) gives the set of each group.
   * - Where
     - A dense group at each lane's lock detector update stage, loop filter
       and NCO, and at the beacon estimator. A sparse group at each ring
       station, and 16 on a grid over the logic band. None lies within 40 um
       of an SRAM pin face. ``doppler_tracker.spares.csv`` beside the views
       gives each spare's name, type, group and place, and
       ``doc/images/spares.png`` marks them.
   * - Area
     - 6,902 um2, 1.17% of the cell area
   * - Leakage
     - 2.7 nW at tt and 3.6 uW at ss from the cells' Liberty values, about 1%
       of the block's cell leakage. The spares do not switch.
   * - Static drop
     - VDD 0.52% and VSS 0.52%, as in release 1.1 (sign-off ``ir``, run r14)
   * - Timing
     - The spare flops' clock pins are tied, so they are outside the
       clock tree, and every other sink keeps its insertion delay. One buffer
       was added on lane 1's lock update path, whose wires the router moved
       round the spares. Sign-off's worst setup slack is +0.174 ns (1.1:
       +0.159 ns) and hold +0.065 ns (run r14).

Every input of a spare is tied to an output of a tie cell of its group, with
the inputs of one cell on different tie nets, and every output is left open.
A fix that needs a constant takes either output of a tie cell of the group. The spares, tie cells and tie nets are marked not
to be touched in the database.

To ask for a metal-only fix, send the change as RTL against release 1.1's
patched RTL with the registers it taps. The fix is mapped onto the spares of
the nearest group, whose names the spare map gives, and delivered as a new
routed database with the base layers of release 1.2 unchanged. A fix that
needs new registers takes the spare flops, each clocked from the nearest
leaf of its domain and stitched into a scan chain of that domain, so the
chain lengths can change by a few flops. Expect the views of such a release
to change only in timing, and the LEF to stay equal.

Release 1.1
===========

Release 1.1 is a functional ECO of release 1.0's routed layout. Its outline,
pins, pin order, LEF abstract, grid and supply straps are those of 1.0, so the
chip top keeps its floorplan (Hand-off views gives the comparison). These
change for you:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change in 1.1
   * - ``dmK_lock``
     - A carrier with ``kp`` of 6 to 10 declares lock only after
       96 * 2^(kp - 5) hits in a row, 192 to 3,072, instead of 96. Lock is
       then declared with at most 0.123 * 2^-kp cycle per sample of frequency
       error (150 Hz at ``kp`` = 8 for one slot), and no carrier of the loop
       figures lost its lock after the declaration. The flag comes later, by
       up to 2.2 ms at ``kp`` = 8 for a one-slot carrier at full hits, and it
       drops after 32 misses in a row as before. Carriers with ``kp`` of 5 and
       below, the beacon of the programming table among them, are unchanged.
   * - Loop gains
     - The interface now lists the gain rows (``kp`` 3 to 10, damping 0.5 to
       1.0) for which the lock bound holds. Use no other row.
   * - Changing ``kp``
     - Restart a carrier after changing its ``kp`` while it is unlocked,
       because its lock accumulator does not record the steps that built it.
   * - ``MON_PREV``
     - [31:20] counts in the carrier's steps, so its value for a given number
       of hits depends on ``kp``.
   * - Beacon change
     - Step 4 of the procedure now counts the 8 * 2^w write-backs from the new
       beacon's first publication (``BEACON_RATE`` nonzero).
   * - Registers, ports, timing budgets
     - None changed.

Release 1.0 stays buildable as it was: ``make finish`` rebuilds its routed
database byte for byte, and ``make eco-finish`` builds 1.1 on it.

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

The measured insertion delay below is the late arrival at every sink, the 20
SRAM clock pins included, from the clock pin with an ideal edge, so the delay
of your clock driver comes on top. Each corner was timed in a session of its
own on its extracted parasitics (``make views``, run r08).

.. list-table:: Clock insertion delay, run r08 (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Mean
     - Minimum
     - Maximum
   * - ``clk``
     - ss
     - 9,246
     - 2.561
     - 2.404
     - 2.699
   * - ``clk``
     - tt
     - 9,246
     - 1.428
     - 1.338
     - 1.513
   * - ``clk``
     - ff
     - 9,246
     - 0.975
     - 0.908
     - 1.037
   * - ``ring_clk``
     - ss
     - 473
     - 1.693
     - 1.675
     - 1.703
   * - ``ring_clk``
     - tt
     - 473
     - 0.954
     - 0.941
     - 0.961
   * - ``ring_clk``
     - ff
     - 473
     - 0.648
     - 0.637
     - 0.653

The project's clock check (``make check-clock``) reads somewhat more at ss,
2.587 to 2.798 ns for ``clk`` with a skew of 0.211 ns, because it counts the
clock port's driving cell of the functional SDC. The Liberty models carry the
tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, 2.290 to
2.571 ns for ``clk`` at ss with a sharp input edge, 1.274 to 1.440 ns at tt
and 0.865 to 0.987 ns at ff.

Clock duty cycle
----------------

Every SRAM drives its read data after the falling edge of ``clk``, so a read
has the low phase to reach its register. The falling edge at the SRAMs can
come 3.898 ns late, a high phase of 81.2% of the period, before a read path
fails at ss (``make sram-budget``, run r08, an estimate on the typical-only
SRAM view). The models' pulse-width checks ask for at least 1.733 ns high and
1.187 ns low at ss. For releases 1.0 to 1.4 at 80 MHz, keep the high phase
of ``clk`` at the block between 14% and 81% of the period at every corner.
Release 1.5 allows 18% to 76%, and releases 1.6 to 1.8 allow 18% to 72%.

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

Programming the carrier loops
=============================

Each carrier's PLL has a proportional gain of 2^-kp and an integral gain of
2^-(8 + ki) per sample of the carrier, so its damping is 2^(3 + ki/2 - kp) and
its noise bandwidth scales with the carrier's sample rate, 312.5 ksps a slot.
The table gives, for the settings that you will use, what the bit-exact model
measured (Carrier loop figures, Loop gains): damping and noise bandwidth from a
noiseless phase step, and the time from which lock held and the phase error on
a one-slot carrier that starts 2 kHz off on a 1 kHz/s ramp at 17 dB. A figure
in parentheses is the same run with a second noise seed.

.. list-table:: Loop gains, one-slot carrier, 2 kHz off on a 1 kHz/s ramp at 17 dB, kf = 4 (``model/loop_figures.py --case gains``)
   :header-rows: 1

   * - kp
     - ki
     - Damping
     - Noise bandwidth, 1 slot (Hz)
     - Noise bandwidth, 8 slots (Hz)
     - Lock held from (ms)
     - Phase error rms (deg)
   * - 3
     - 0
     - 1.03
     - 13,181
     - 105,449
     - 0.3
     - 1.66 (1.72)
   * - 4
     - 1
     - 0.72
     - 7,635
     - 61,077
     - 0.4
     - 1.34 (1.28)
   * - 4
     - 2
     - 1.02
     - 6,334
     - 50,674
     - 0.6
     - 1.15 (1.16)
   * - 5
     - 2
     - 0.50
     - 4,995
     - 39,963
     - 0.5
     - 1.09 (1.03)
   * - 5
     - 3
     - 0.71
     - 3,736
     - 29,891
     - 0.7
     - 0.89 (0.94)
   * - 5
     - 4
     - 1.01
     - 3,107
     - 24,856
     - 1.0
     - 0.85 (0.78)
   * - 6
     - 4
     - 0.50
     - 2,468
     - 19,745
     - 1.4
     - 0.74 (0.72)
   * - 6
     - 5
     - 0.71
     - 1,849
     - 14,789
     - 1.9
     - 0.59 (0.64)
   * - 6
     - 6
     - 1.00
     - 1,539
     - 12,311
     - 3.6
     - 0.56 (0.58)
   * - 7
     - 7
     - 0.71
     - 919
     - 7,356
     - 9.7
     - 0.46 (0.48)
   * - 7
     - 8
     - 1.00
     - 766
     - 6,127
     - 15.2
     - 0.46 (0.47)
   * - 8
     - 8
     - 0.50
     - 612
     - 4,893
     - 21.3 (20.2)
     - 0.42 (0.44)
   * - 8
     - 9
     - 0.71
     - 459
     - 3,668
     - 27.4 (28.0)
     - 0.61 (0.53)
   * - 8
     - 10
     - 1.00
     - 382
     - 3,056
     - 36.5 (35.2)
     - 1.01 (1.02)
   * - 9
     - 11
     - 0.71
     - 229
     - 1,832
     - 50.6 (52.5)
     - 1.89 (1.93)
   * - 10
     - 13
     - 0.71
     - 114
     - 915
     - 88.7 (82.5)
     - 7.75 (7.79)

The table is release 1.0's. In 1.0 lock is declared with up to about 480 Hz
of residual offset at one slot, and the FLL stops then, so a loop with kp of 8
or more can lose and regain lock a few times before its lock holds. In 1.1 no
row loses its lock after the declaration, and lock holds from 1.7, 2.2 and
4.0 ms for kp = 6, 10.7 and 16.2 ms for kp = 7, 23.4, 29.5 and 38.7 ms for
kp = 8, 55.7 ms for kp = 9 and 95.5 ms for kp = 10, in the table's order
(Carrier loop figures, Lock detector of release 1.1). The FLL gain is 2 pi (1.6468 A / 16)^2
2^(-24 - kf) per sample for amplitude A per rail: choose kf so that it comes to
about 2.5e-3 to 4e-3 (kf = 0 at A = 800, kf = 2 at A = 2,000). A beacon needs a
one-slot carrier with a wide loop (kp = 5, ki = 3, kf = 4 served). With the
beacon near 7 dB the aid helps no carrier, even at w = 14 (Carrier loop
figures, Beacon rate).

Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both are active low and asserted asynchronously, and the block releases each
one through its own synchronizer, so you can drive them from any source and in
any order, alone or together. Each must stay low for at least 200 ns (four
``ring_clk`` periods) with both clocks running, which is the length at which
the block is verified. The block needs less, because a ring station sees even a
short core reset at its first ``ring_clk`` edge 15 ns or more after ``rst_n``
falls, in each of releases 1.8, 1.9 and 1.10. After ``rst_n`` is released, the block clears its state memory for 256
``clk`` cycles (3.2 us) and only then accepts samples and register accesses.
The interface document (Resets) gives what each reset does alone, and why the
minimum length covers both.

Supply pins and power
=====================

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its
horizontal met5 straps, which are shared with the chip's grid. Continue the
chip's met5 grid on them and feed them at their west and east ends, which is
how the block's static drop was analysed.

.. list-table:: met5 straps, run r08 (``make views``, ``views: met5`` lines)
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - First centre above the die origin
     - Extent in x
   * - ``VSS``
     - 60
     - 1.60 um
     - 27.20 um
     - 14.96 um
     - 14.26 to 3,283.48 um
   * - ``VDD``
     - 60
     - 1.60 um
     - 27.20 um
     - 28.56 um
     - 14.26 to 3,283.48 um

The nets alternate every 13.6 um, so the strap centres lie at
14.96 + 13.6 k um above the die origin, ``VSS`` at even k. The straps end at
the core edge, 14.26 um inside the west edge of the outline and 14.52 um
inside its east edge.

The LEF abstract obstructs nwell, pwell, li1 and met1 to met4 over the whole
outline, so no chip signal can cross the block below met5. met5 over the block
carries only the straps, which the abstract gives as the ``VDD`` and ``VSS``
pins, and must carry nothing else of the chip.

.. list-table:: Power and static drop, run r08 (sign-off ``power`` and ``ir``)
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the sustained workload, tt 1.80 V 25 C
     - 147.0 mW (estimate): 70.9 mW in the ten SRAMs, 76.1 mW of logic
   * - Static drop, ``VDD``
     - 0.52% of 1.60 V, against 3%
   * - Static drop, ``VSS``
     - 0.51%, against 3%

Sign-off computes power at the typical corner only, so no figure is given for
ss or ff. It counts each SRAM at its typical view's own power on the workload
(3.09 mW) plus the 4 mW that the specification sets, 7.1 mW in all, and the
drop analysis takes the same currents, so both are pessimistic by 3.09 mW a
macro. The power is an estimate, because the SRAMs have a typical view only. The drop is counted from the ends of the met5 straps
to the cell rails and SRAM supply pins. The drop of the chip's grid up to
those strap ends adds to it, so your budget for the block must hold its
0.52% plus the drop of the chip's grid at the strap ends, within 3%.

SRAM timing budget
==================

The SRAMs sample their inputs on the rising edge of ``clk`` and drive read data
after the falling edge. The kit's view is typical only, and sign-off reads it
at ss and ff with a 10% derate. The table gives, from the routed layout, the
SRAM timing that the block tolerates (``make sram-budget``, run r08). A
characterized ss or ff view of the SRAM must meet it. Every figure is an
estimate on the typical-only view.

.. list-table:: SRAM timing that the block tolerates, run r08 (ns)
   :header-rows: 1

   * - Pins
     - Figure
     - Typical view
     - At ss
     - At ff
   * - ``addr0``
     - Largest setup, largest hold
     - 0.103, -0.056
     - 7.755, 1.062
     - 10.647, 0.337
   * - ``addr1``
     - Largest setup, largest hold
     - 0.103, -0.056
     - 5.801, 1.358
     - 9.859, 0.453
   * - ``din0``
     - Largest setup, largest hold
     - 0.103, -0.056
     - 9.652, 0.444
     - 11.322, 0.105
   * - ``csb0``, ``web0``
     - Largest setup, largest hold
     - 0.103, -0.056
     - 9.131, 0.847
     - 11.055, 0.243
   * - ``csb1``
     - Largest setup, largest hold
     - 0.103, -0.056
     - 7.670, 1.424
     - 10.589, 0.422
   * - ``dout0``
     - Latest read data after the falling edge
     - 0.34 to 0.48
     - 4.351
     - 5.425
   * - ``dout1``
     - Latest read data after the falling edge
     - 0.34 to 0.48
     - 4.278
     - 5.416

Each figure is the worse lane. ``wmask0`` is tied high on every SRAM, and
``dout0`` is unloaded on the four state SRAMs of each lane, so neither is
timed. The read data has no earliest time: the capturing registers hold even
if ``dout`` changes right after the rising edge. The setup and hold figures
are Liberty values. The ``dout`` figures at ss and ff are as timed, with the
10% derate in them. Divide them by 1.10 for the Liberty value under that
derate, or by 1.05 where a characterized view takes only the cells' 5% OCV. The binding figures are the read data at ss (4.278 ns after the falling
edge), the ``addr1`` setup at ss (5.801 ns) and the ``din0`` hold at ff
(0.105 ns).

The plan (SRAM corner estimate) scales the SRAM's delays and checks by the
kit's own standard-cell ratios from tt to ss and from tt to ff. With the SRAM
scaled so, every SRAM path still has positive slack (``make corner-ratios``,
run r08).

Hand-off views
==============

``make powerreset-views`` builds every view of release 1.9 from a clean
checkout into ``build/powerreset/pnr/views/``, ``make gradereset-views``
those of release 1.10 into ``build/gradereset/pnr/views/``, and ``make
stationreset-views`` those of release 1.8 into
``build/stationreset/pnr/views/``. The earlier releases build into
``build/sramclock``, ``build/compact``, ``build/grade``, ``build/power``,
``build/metal``, ``build/spare``, ``build/eco`` and ``build/pnr`` (``make
sramclock-views``, ``compact-views``, ``grade-views``, ``power-views``,
``metal-views``, ``spare-views``, ``eco-views`` and ``views``). ``make
signoff`` builds them all. Each corner's SPEF, model and clock figures come
from a session that loads that corner alone. The file names are the same in
every folder, and the folders of releases 1.2 to 1.10 also hold the spare
map, ``doppler_tracker.spares.csv``. The timing models and SDC of the
100 MHz releases are written at 10.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 32 44 24

   * - File
     - Content
     - Made by
   * - ``doppler_tracker.gds``
     - Routed layout merged with the cells and SRAM macros
     - ``flow/finish.tcl``, ``flow/gds_merge.py``
   * - ``doppler_tracker.lef``
     - Abstract: outline, 184 signal pins, ``VDD`` and ``VSS`` as met5 pins,
       obstructions on nwell, pwell, li1 and met1 to met4
     - ``flow/views.tcl`` (slow corner session)
   * - ``doppler_tracker.v``
     - Routed netlist without supply ports, for timing
     - ``flow/finish.tcl``
   * - ``doppler_tracker.power.v``
     - Routed netlist with ``VDD`` and ``VSS`` ports, for LVS
     - ``flow/finish.tcl``
   * - ``doppler_tracker.ss_100C_1v60.lib``,
       ``doppler_tracker.tt_025C_1v80.lib``,
       ``doppler_tracker.ff_n40C_1v95.lib``
     - Timing model at each corner
     - ``flow/views.tcl``
   * - ``doppler_tracker.ss_100C_1v60.spef``,
       ``doppler_tracker.tt_025C_1v80.spef``,
       ``doppler_tracker.ff_n40C_1v95.spef``
     - Parasitics from the kit's max, nominal and min rules
     - ``flow/views_extract.tcl`` (OpenROAD's OpenRCX)
   * - ``doppler_tracker.func.sdc``, ``doppler_tracker.shift.sdc``
     - Constraints of each mode as the block was timed
     - ``flow/views.tcl``
   * - ``doppler_tracker.md5``
     - Checksums of the files above
     - ``make views``
   * - ``flow/approved_cells.py``
     - The script that builds the restricted cell views from the installed
       kit
     - ``make cells``

The abstracts of releases 1.1 and 1.2 equal release 1.0's: ``make
eco-lef-check`` and ``make spare-lef-check`` compare the outline, every pin
with its shapes and every obstruction, and found all 186 pins and 7
obstruction shapes equal, with no antenna figure changed (runs r12 and r14).
Your floorplan of the chip top therefore stands.

The SPEF files are extracted from the routed DEF with the kit's OpenRCX rules
and the technology LEF's cut resistances, as the sign-off command extracts, and
their totals equal sign-off's at each corner (``make eco-spef-check``, run
r12, and ``make spare-spef-check``, run r14). Release 1.0's views as released (tag ``v1.0``) came from the router's
own extraction, with 9.5%, 5.8% and 4.7% more total capacitance at ss, tt and
ff. The models' clock-to-output arcs are plain cell delays, while their setup
and hold arcs already hold the block's derates, so time the models with your
usual 5% cell derate.

``make views-check`` times the block's ports through each model, as the only
cell of a wrapper with the same clocks, uncertainty, drivers, loads and port
budgets, and compares them with the routed block's own timing at the same
corner. It fails on a difference over 50 ps that the CRPR credit does not
explain.

.. list-table:: Worst port slack of release 1.1, block and model, run r12 (``make eco-checks``, ns)
   :header-rows: 1

   * - Group
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
   * - ``ch0``
     - 4.632, 4.634
     - 0.620, 0.618
     - 5.917, 5.918
     - 0.134, 0.133
   * - ``ch1``
     - 4.731, 4.733
     - 0.608, 0.606
     - 5.925, 5.926
     - 0.130, 0.129
   * - ``dm0``
     - 2.793, 2.711
     - 1.199, 1.119
     - 4.810, 4.792
     - 0.346, 0.330
   * - ``dm1``
     - 2.808, 2.727
     - 1.130, 1.049
     - 4.809, 4.791
     - 0.324, 0.308
   * - ``ring_in``
     - 22.126, 22.124
     - 1.012, 1.013
     - 27.422, 27.422
     - 0.304, 0.304
   * - ``ring_out``
     - 27.081, 26.988
     - 1.310, 1.219
     - 28.754, 28.719
     - 0.405, 0.370

On the inputs the model gives the block's slack within 2 ps. On the outputs
the model reads lower by the CRPR credit that the block's own timing takes for
the clock path that the launching register shares with the register its
output budget counts from (0.078 ns for ``dm`` and 0.090 ns for ``ring_out``
at ss). The credit for ``dm`` is larger than release 1.0's 0.043 ns, because
the new parasitics move the mean clock arrival to another reference register,
which shares less of the tree with the output registers. One model cell cannot carry that credit, so close the top against the
model's figure. ``make views-check-fault`` shows the check failing on a model
whose ``ch1_valid`` setup arcs are shifted by 0.2 ns.


.. list-table:: Worst port slack of release 1.2, block and model, run r14 (``make spare-checks``, ns)
   :header-rows: 1

   * - Group
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
   * - ``ch0``
     - 4.630, 4.632
     - 0.621, 0.619
     - 5.916, 5.917
     - 0.134, 0.133
   * - ``ch1``
     - 4.730, 4.732
     - 0.609, 0.608
     - 5.925, 5.926
     - 0.131, 0.130
   * - ``dm0``
     - 2.788, 2.706
     - 1.198, 1.118
     - 4.875, 4.791
     - 0.373, 0.330
   * - ``dm1``
     - 2.809, 2.728
     - 1.129, 1.049
     - 4.850, 4.792
     - 0.351, 0.308
   * - ``ring_in``
     - 22.119, 22.118
     - 1.011, 1.012
     - 27.420, 27.420
     - 0.304, 0.304
   * - ``ring_out``
     - 27.081, 26.988
     - 1.309, 1.219
     - 28.755, 28.719
     - 0.405, 0.370

Release 1.2's models give release 1.1's slack within 5 ps on every port
group. The check passes at ss and ff, with the outputs lower in the model by
the CRPR credit, as in release 1.1.

Scan ports and test mode
========================

Every flop is a scan flop on one of eight chains. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``ring_clk``, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. In the routed netlist of run r08 chains 0 to 6 hold 1,318
flops each and chain 7 holds 473. Shift runs at 20 MHz on both clocks with
``scan_en`` and ``test_mode`` at 1.

``test_mode`` bypasses both reset synchronizers and holds every clock gate
open. ``scan_en`` holds every SRAM's chip selects inactive, so shift neither
reads nor writes the SRAMs. In functional use you hold ``scan_en`` and
``test_mode`` at 0 and may leave ``scan_in`` at 0 and ``scan_out`` open.

Restricted cell list
====================

The routed netlist holds only cells of the yield-approved subset of
``sky130_fd_sc_hd`` and the SRAM macros. ``flow/approved_cells.py`` builds the
subset from the installed kit: it removes the drive-0 and drive-1 sizes of
every logic cell but inverters, buffers, flops, clock gates and tie cells, and
every delay cell and the ``xor3``, ``xnor3``, ``mux4``, ``a2bb2`` and
``o2bb2`` families, and keeps the physical cells. Run it as
``python3 flow/approved_cells.py --out DIR`` with ``PDK_ROOT`` set. It writes
the list of approved cells (``approved.txt``), the flow's exclusion list, the
restricted Liberty files at ss, tt and ff, and the run-time copies of the cell
and SRAM LEFs. ``scripts/check_cells.py`` checks a netlist against the list.

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Limitation
     - Figure and what it means for you
   * - Typical-only SRAM view
     - Every SRAM path and the SRAM clock-pin loads are estimates. The SRAM
       budget above is what a characterized view must meet.
   * - Release 1.0's views as released
     - The views of tag ``v1.0`` came from the router's extraction and read
       9.5% more wire capacitance at ss than the sign-off command's, and on an
       earlier layout their hold slack on ``ch1`` read up to 55 ps better than
       the block. Rebuild them from the current flow, whose views equal
       sign-off's parasitics, if you still close against release 1.0.
   * - Lock of narrow loops in release 1.1
     - Carriers with ``kp`` of 6 and above declare lock later, by up to 34% at
       one slot and up to three times at eight slots and 7 dB. At low SNR a
       narrow loop may not declare lock at all where 1.0 did and lost it
       again (design review, DR-26). Prefer the wider rows where a carrier
       must lock fast.
   * - Beacon phase step (DR-19)
     - A beacon phase step of 90 degrees, or a gap of 40 beacon samples,
       changes the published rate R by up to 43 kHz/s for one publication and
       leaves 10 to 13 kHz/s in the average, which every aided carrier takes
       at its scale for about 65 ms. A one-slot carrier at scale 1 with
       kp = 8 and ki = 9 peaked at 8.2 degrees, 15.6 degrees with the beacon
       at 7 dB, and none lost lock (Carrier loop figures, Faults).
   * - Loop gain and signal amplitude
     - The FLL gain grows with the square of the amplitude, so choose kf by
       the carrier's amplitude. Lock came soonest with an FLL gain of 2.5e-3
       to 4e-3 per sample (kf = 0 at amplitude 800, kf = 2 at 2,000), and the
       FLL's jitter delayed it at 1.6e-2. At amplitude 200 and 4.9 dB the
       lock flag never holds, although the loop tracks with 4 degrees rms
       (Carrier loop figures, FLL assist).
   * - Beacon rate after a selection
     - The first published rate after a selection or a first lock is one rate
       estimate taken alone, 49 to 235 times the true rate, and settles in
       about 60 ms at w = 12. Keep aided carriers at m = 0 for 8 * 2^w beacon
       write-backs after setting ``beacon_enable`` (Carrier loop figures,
       Faults).
