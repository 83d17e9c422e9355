==========================
Doppler tracker block plan
==========================

Design
======

``doppler_tracker`` is the multicarrier Doppler-tracking front end of the
gateway demodulator. It sits between the channelizer and the symbol
demodulators and takes the channelizer's two lanes, one per polarization. Each
lane delivers one complex sample per cycle of the 80 MHz core clock ``clk``,
which is also the channelizer's slot rate. A lane has 256 slots of 312.5 ksps,
and a carrier holds 1 to 8 of them, so a lane carries up to 256 carriers.

Each lane time-shares one second-order tracking loop over its carriers. For
every sample the lane reads the carrier's state, derotates the sample by the
carrier's NCO phase, measures phase and frequency error, runs the loop filter
and writes the state back. The derotated sample leaves on the east edge with its
carrier ID and the carrier's lock flag. Throughput is one sample per lane per
cycle, 160 Msps for the block.

The loop filter is a PLL with FLL assist while the carrier is unlocked, and
beacon aiding. One designated beacon carrier gives a shared Doppler rate, and
every carrier adds that rate times its own scale to its frequency. A register
ring on its own 20 MHz clock ``ring_clk`` lets you configure the carriers,
restart them and read their status.

The block is one flat level on sky130hd with the approved cell subset, about
38,000 placed cells and ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. It is
laid out, timed and signed off flat. The two lanes are two instances of one
``lane`` module. Ports, registers and the ring protocol are specified in the
interface document (Doppler tracker interface).

Data flow
=========

A sample enters a lane at the west edge and is registered beside the pins. The
registered carrier ID is the read address of all five SRAMs of the lane. While
the SRAMs read, a vectoring CORDIC starts to measure the angle of the raw
sample. The state reaches the pipeline two edges later. The derotator then
rotates the sample by the stored phase, the frequency discriminator compares
the derotated sample with the carrier's previous one, and the loop filter and
lock detector form the new state. The new state is written back to the same
addresses on the SRAMs' other port, and the derotated sample leaves through
output registers beside the east pins.

The pipeline flows from west to east in both lanes. Lane 0 takes the north half
of the logic band and lane 1 the south half, and each lane's SRAMs form a row
along its own die edge in the order in which the pipeline first needs them.

Units and pipeline
==================

Units
-----

Each lane contains the following units, in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``lane_input``
     - Registers the sample beside the west pins, checks the carrier against
       the carriers in flight and drives the read addresses.
   * - ``state_ram`` (five)
     - Wraps one SRAM macro. Port 1 reads for the pipeline and port 0 writes
       the state back. Holds the registers that capture the read data.
   * - ``cfg_controller``
     - Owns port 0 of the ``cfg`` SRAM and serves the sweep, ring writes,
       ring reads and restarts one at a time.
   * - ``nco`` and ``cordic_rotate``
     - Derotate the sample by the stored phase, ``CORDIC_ITERATIONS``
       micro-rotations at two a register stage.
   * - ``cordic_vector``
     - Measures the angle of the raw sample with the same iteration count,
       beside the derotator, and subtracts the stored phase.
   * - ``freq_discriminator``
     - Cross and dot product of the derotated sample with the previous one.
   * - ``loop_filter``
     - PLL with FLL assist and beacon aiding, 32-bit phase and frequency
       accumulators.
   * - ``lock_detector``
     - Lock accumulator and lock state with hysteresis.
   * - ``lane_output``
     - Output registers beside the east pins, on the ungated clock.
   * - ``lane_monitor``
     - Copies the write-back of one selected carrier into registers that the
       ring reads, because no SRAM port is free at full load.

The shared units are the ``beacon_estimator``, the ``global_registers``, three
``ring_station`` instances (global, lane 0, lane 1) chained from ``ring_in_*``
to ``ring_out_*``, and one crossing between ``ring_clk`` and ``clk`` for each
station. Every SRAM, clock gate and synchronizer stands behind a wrapper
(``state_ram``, ``clock_gate``, ``sync_2ff``, ``reset_sync``), one module per
file.

``CORDIC_ITERATIONS`` (N) is 14. Any value from 12 to 16 is legal, and the
first synthesis fixes it from the area. Each CORDIC has S = ceil(N/2) stages,
7 at the planned N.

Pipeline
--------

Edges are counted from the clock edge that registers the sample at the ports
(edge 0). The table is for N = 14. For another N, every edge from the
derotator's output on moves by S - 7.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Step
   * - 0
     - ``lane_input`` registers valid, ID, I and Q.
   * - 1
     - Every SRAM of the lane captures the read address on port 1. The chip
       select is active only for a valid sample. The collision decision is
       registered.
   * - 2
     - Read data is registered beside each SRAM (the macro drives it about
       0.5 ns after the falling edge). The ``cfg`` bypass is applied here.
   * - 3
     - State reaches the pipeline, with the idle and restart substitution. The
       beacon-aiding multiply starts, off the recurrence.
   * - 1 to 8
     - Vectoring CORDIC on the raw sample, seven stages, then the stored phase
       is subtracted.
   * - 3 to 10
     - Derotator, seven stages.
   * - 11
     - Output registers at the east edge.
   * - 10 to 12
     - Cross and dot products.
   * - 12 to 15
     - Loop filter and lock detector.
   * - 16
     - Write data is registered beside the SRAMs.
   * - 17
     - Port 0 of the ``phase``, ``freq``, ``integ`` and ``prev`` SRAMs
       captures the write. The beacon estimator and ``lane_monitor`` update at
       the same edge.

A sample therefore appears on the output ports 11 cycles (S + 4) after it was
registered.

State words
===========

Every SRAM of a lane holds one 32-bit word per carrier, at the address equal
to the carrier ID.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - SRAM
     - Bits
     - Field
   * - ``cfg``
     - [3:0]
     - ``slots``. 0 marks the carrier idle. 1 to 8 are the carrier's slot
       counts, and 9 to 15 are treated as active.
   * - ``cfg``
     - [7:4]
     - ``kp``, proportional shift.
   * - ``cfg``
     - [11:8]
     - ``ki``, integral shift.
   * - ``cfg``
     - [15:12]
     - ``kf``, FLL shift.
   * - ``cfg``
     - [23:16]
     - ``m``, scale mantissa, unsigned, value m/128.
   * - ``cfg``
     - [27:24]
     - ``e``, scale exponent. The scale is (m/128) * 2^(6-e).
   * - ``cfg``
     - [31:28]
     - ``epoch``, restart epoch.
   * - ``phase``
     - [31:0]
     - P, NCO phase, unsigned, in 2^-32 cycle.
   * - ``freq``
     - [31:0]
     - F, NCO frequency, signed, in 2^-36 cycle per sample.
   * - ``integ``
     - [26:0]
     - I, PLL integrator, signed, in 2^-36 cycle per sample.
   * - ``integ``
     - [27]
     - ``lock``, lock state.
   * - ``integ``
     - [31:28]
     - ``epoch_seen``, the epoch of the last write-back.
   * - ``prev``
     - [9:0]
     - Previous derotated I, 10-bit signed (``dm_i >>> 4``).
   * - ``prev``
     - [19:10]
     - Previous derotated Q, 10-bit signed (``dm_q >>> 4``).
   * - ``prev``
     - [31:20]
     - A, lock accumulator, 12-bit unsigned.

The initial state is all zero (P, F, I, lock, A and the previous sample). The
sweep after a core reset writes zero to every word of all five SRAMs, so every
carrier is idle and its epochs agree.

A sample reads ``cfg`` and the four state words. If ``slots`` is 0 the sample
is dropped, with no output, no write-back and no count. If ``epoch`` differs
from ``epoch_seen`` the sample is a restart. It uses the initial state in place
of the P, F, I, lock, A and previous sample that it read, and it writes
``epoch_seen = epoch`` back. The pipeline never writes ``cfg``.

The frequency word has 4 fractional bits below the phase LSB, so a wide
carrier can hold a frequency step of less than one phase LSB per sample. You
fold the ratio of slot rates into the scale yourself (see Beacon aiding).

Arithmetic
==========

The arithmetic below is bit exact. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``<<<`` a shift left and ``>>`` a logical
shift right. ``sextK(x)`` sign-extends x to K bits and ``signedK(x)`` reads the
low K bits of x as a two's-complement number. Every sum wraps at its stated
width unless it is saturated.

CORDIC angle table
------------------

Both CORDICs use the 20-bit angle unit of 2^-20 cycle and the table
``ATAN[i] = round(atan(2^-i) / (2 * pi) * 2^20)``, of which the first N entries
are used::

   i        0      1      2      3      4     5     6     7
   ATAN  131072  77376  40884  20753  10417  5213  2607  1304

   i        8      9     10     11     12    13    14    15
   ATAN     652    326    163     81     41    20    10     5

Derotator
---------

``cordic_rotate`` rotates the raw sample by the angle -P on an 18-bit
datapath::

   x = sext18(ch_i) <<< 4
   y = sext18(ch_q) <<< 4
   a = (-(P >> 12)) mod 2^20
   q = ((a + 2^17) mod 2^20) >> 18
   z = signed20(a - q * 2^18)              range [-2^17, 2^17)

The sample is first turned by q quarter turns counter-clockwise.

.. list-table::
   :header-rows: 1

   * - q
     - 0
     - 1
     - 2
     - 3
   * - (x, y) becomes
     - (x, y)
     - (-y, x)
     - (-x, -y)
     - (y, -x)

Then for i = 0 to N-1::

   if z >= 0:  x' = x - (y >>> i);  y' = y + (x >>> i);  z' = z - ATAN[i]
   else:       x' = x + (y >>> i);  y' = y - (x >>> i);  z' = z + ATAN[i]

The outputs are ``dm_i = x >>> 4`` and ``dm_q = y >>> 4`` after the last
iteration, 14-bit signed. The CORDIC gain is about 1.6468, and a full-scale
12-bit sample grows to at most 4,770, so the outputs need no saturation.

Vectoring CORDIC and phase error
--------------------------------

``cordic_vector`` measures the angle theta of the raw sample. The angle of the
derotated sample equals theta less the stored phase, so the vectoring CORDIC
can run beside the derotator instead of after it::

   x = sext18(ch_i) <<< 4
   y = sext18(ch_q) <<< 4
   if x < 0:  x = -x;  y = -y;  z = 2^19       else z = 0

   for i = 0 to N-1:
     if y >= 0:  x' = x + (y >>> i);  y' = y - (x >>> i);  z' = z + ATAN[i]
     else:       x' = x - (y >>> i);  y' = y + (x >>> i);  z' = z - ATAN[i]

   theta = z                               20 bits, wrapping
   d     = (theta - (P >> 12)) mod 2^20
   e_p   = signed19(d[18:0])               unit 2^-20 cycle

Taking only the low 19 bits folds the error to half a cycle, so the loop does
not see BPSK data (a Costas loop).

Frequency discriminator
-----------------------

``p_i`` and ``p_q`` are the previous sample from the ``prev`` word, after the
restart substitution::

   c_i   = dm_i >>> 4                      10-bit signed
   c_q   = dm_q >>> 4
   cross = p_i * c_q - p_q * c_i           21-bit signed
   dot   = p_i * c_i + p_q * c_q           21-bit signed
   e_f   = (dot >= 0) ? cross : -cross

Lock detector
-------------

The detector looks for a sample close to the I axis with enough amplitude. The
absolute values are taken of the 14-bit outputs::

   hit   = (|dm_i| >= 2 * |dm_q|) and (|dm_i| >= 64)
   A'    = hit ? min(A + 32, 4095) : max(A - 96, 0)
   lock' = lock ? (A' >= 1024) : (A' >= 3072)

From A = 0 a carrier needs 96 hits in a row to lock.

Loop filter, FLL assist and beacon aiding
-----------------------------------------

``lock`` is the lock state as read (0 on a restart). R is the beacon rate
register of the beacon estimator, m and e come from the carrier's ``cfg`` word,
and ``beacon_enable`` is a control bit (interface document, Register map)::

   aid   = beacon_enable ? ((R * m) >>> (5 + e)) : 0
   fll   = lock ? 0 : ((sext32(e_f) <<< 12) >>> kf)
   F'    = F + aid + fll                                     32-bit wrap
   I'    = saturate27(I + ((sext27(e_p) <<< 8) >>> ki))

R * m is a 32-bit signed product of the 24-bit signed R and the 8-bit unsigned
m, and ``aid`` is in 2^-36 cycle per sample. The sum inside ``saturate27`` is
formed exactly and then limited to [-2^26, 2^26 - 1]. The aid of a sample uses
the value that R holds after edge 3 of that sample. FLL assist acts only while
the carrier is unlocked.

NCO
---

::

   P' = P + ((F' + sext32(I')) >>> 4) + ((sext32(e_p) <<< 12) >>> kp)

Every sum in this line is 32 bits wide and wraps, the inner sum
``F' + sext32(I')`` included, before its shift. The write-back is
``phase = P'``, ``freq = F'``, ``integ = {epoch, lock', I'}`` and
``prev = {A', c_q, c_i}``. The sample's outputs are ``dm_i``, ``dm_q``, the
carrier ID and ``lock`` as read.

Beacon estimator
----------------

The beacon estimator runs on the ungated clock. It holds R (24-bit signed, in
2^-40 cycle per sample per beacon sample), F_last (32 bits) and
``diff_valid``. At each write-back of the selected carrier on the selected lane
while ``beacon_enable`` is 1 it does the following, where ``lock_read`` is the
lock state as read and ``restart`` marks a restart sample::

   if not (lock_read and lock' and not restart):
       diff_valid = 0                                  R holds
   elif not diff_valid:
       F_last = F';  diff_valid = 1
   else:
       d = saturate24((F' - F_last) <<< 4)
       R = R + ((d - R) >>> 4)
       F_last = F'

``F' - F_last`` is a 32-bit wrapped signed difference, which is shifted exactly
and then limited to [-2^23, 2^23 - 1]. ``d - R`` is formed in 25 bits and the
result fits 24 bits. A write to ``BEACON_SELECT`` or a clear of
``beacon_enable`` clears ``diff_valid`` and R holds. A core reset clears R. The
estimator therefore never passes a frequency step from a restart, an unlocked
beacon or a change of beacon to the aided carriers.

Beacon aiding
-------------

A carrier's frequency changes per sample by the beacon's rate times its scale.
The scale in the ``cfg`` word is (m/128) * 2^(6-e). With m from 128 to 255 and
e from 0 to 12 it covers the range of 1/64 to 64 with 8 bits of precision. The
hardware applies no slot ratio, so you set::

   scale = (f_carrier / f_beacon) * (slots_beacon / slots_carrier)^2

For example, a beacon of 1 slot and a carrier of 8 slots in the same band need
scale 1/64, that is m = 128 and e = 12. You set m = 0 for a carrier that must
not be aided.

Ranges
------

The word widths give the following ranges.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - LSB
   * - F, frequency
     - +-1/32 cycle per sample
     - 2^-36 cycle per sample
   * - I, integrator (saturating)
     - +-2^-10 cycle per sample
     - 2^-36 cycle per sample
   * - R, beacon rate
     - +-2^-17 cycle per sample per sample
     - 2^-40 cycle per sample per sample
   * - e_p, phase error
     - +-1/4 cycle
     - 2^-20 cycle

F wraps at its range. For a one-slot carrier (312.5 ksps) the range is
+-9.77 kHz, and for an eight-slot carrier (2.5 Msps) +-78.1 kHz. A larger
offset must be removed ahead of the block.

Loop budget
===========

A carrier's next sample must not read its state before the previous sample
has written it back. A sample of a carrier is dropped as a collision when an
accepted sample of the same carrier was registered 1 to S + 9 cycles (16 at
N = 14) earlier, so the shortest spacing that is not dropped is S + 10
cycles.

.. list-table::
   :header-rows: 1

   * - N
     - S
     - Read address to write (edge 1 to edge S + 10)
     - Shortest spacing of one carrier
   * - 12
     - 6
     - 15 cycles
     - 16 cycles
   * - 13 and 14
     - 7
     - 16 cycles
     - 17 cycles
   * - 15 and 16
     - 8
     - 17 cycles
     - 18 cycles

The loop model allows 20 cycles. The widest carrier (8 slots) returns every
256 / 8 = 32 cycles, so at N = 14 the loop leaves 15 cycles to spare. The
testbench measures the spacing at the ports as the shortest spacing at which a
repeated carrier is no longer dropped (``FIGURE loop_cycles``). The 32-bit
accumulators sit on the recurrence in edges 12 to 15, and the beacon-aiding
multiply starts at edge 3, off the recurrence.

Clocking
========

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency in ``func``
     - Frequency in ``shift``
     - Sinks
   * - ``clk``
     - 80 MHz (12.5 ns)
     - 20 MHz
     - Both lanes, shared units, core side of the crossings
   * - ``ring_clk``
     - 20 MHz (50 ns), asynchronous to ``clk``
     - 20 MHz
     - Ring stations and the ring side of the crossings

The two clocks are asynchronous in both modes. Signals cross between them only
through ``sync_2ff`` synchronizers and the four-phase handshake of the
crossings, and the held address and data registers are stable while the
handshake reads them.

Clock gating
------------

Each lane has one clock gate (``clock_gate``, a ``sky130_fd_sc_hd__sdlclkp_4``
with its test enable on ``test_mode``). The gated domain contains the lane's
``phase``, ``freq``, ``integ`` and ``prev`` SRAMs (both clock pins) and the
lane pipeline. The ``cfg`` SRAM and ``cfg_controller``, the accept logic of
``lane_input``, ``lane_output``, ``lane_monitor``, the counters, the beacon
estimator, the global registers and the core side of the crossings run on the
ungated clock. You can therefore configure a lane while its clock is off, and
``dm*_valid`` never freezes high.

When you disable a lane, it drops new samples at once, lets the accepted ones
drain and then closes its gate. When you enable it, the gate opens before
samples are accepted, with the pipeline empty. The interface document (Lane
enable) gives the edges. The gate is held open during a core reset and the
sweep, and whenever ``test_mode`` is 1.

Clock tree
----------

``clk`` enters on the south edge in gap 2, the gap nearest the die centre
(Floorplan). The root crosses the south SRAM row through that gap and splits in
the middle of the logic band into the two lanes' branches and the ungated
branch. Each lane's gate is cloned into the lane's leaf clusters, where a clone
takes the place of a leaf buffer, and every clone shares the lane's enable. A
lane's sinks are its flops and both clock pins of its four state SRAMs, one on
each side of the macro. Trunks are ``clkbuf_16`` stages about 1 mm apart on
double-width, double-spaced met3 and met4.

The farthest sink is ``clk1`` of lane 0's ``integ`` SRAM, on the macro's top
edge in the north channel. Its route from the pin is:

.. list-table::
   :header-rows: 1

   * - Segment
     - Length
   * - Pin up through gap 2 to the middle of the band (y = 835 um)
     - 835 um
   * - East along the band to gap 4 (x = 1,610 um to 2,689 um)
     - 1,079 um
   * - North through gap 4 to the north channel (y = 1,635 um)
     - 800 um
   * - East along the channel to ``clk1`` (x = 3,169 um)
     - 480 um
   * - Total
     - 3,194 um

A stage costs about 0.43 ns at ss with 5% derate and its wire (an estimate
from the cells' ss views). With a single
gate at the lane centroid and 500 um segments the route takes eight stages,
about 3.4 ns, which leaves no room under the 3.5 ns cap. With cloned gates and
1 mm segments it takes five stages (root buffer, three trunk repeaters and
the gate clone), about 2.2 ns. The plan is at most 3.0 ns of insertion at ss
for every ``clk`` sink, and skew within 0.6 ns over every sink, SRAM clock pins
included. These figures are estimates, because the SRAMs' clock pin loads come
from their typical-only view, and the first clock tree replaces them. The
project's own script measures insertion and skew at ss.

``ring_clk`` enters on the south edge in the south-west corner beside the ring
stations, and its tree stays in that corner. It has the same 3.5 ns cap.

Port timing is counted from the mean clock arrival at the sinks. The inputs
``ch*`` have 5.6 ns of external delay and the outputs ``dm*`` 6.25 ns, the ring
ports 20 ns of the 50 ns ring period, and every port 20 ns in ``shift``.
Minimum external delays are 0 ns. Input ports go straight into registers beside
the pins, and output ports come straight from registers beside the pins.

Modes
=====

``func`` is the functional mode, with ``clk`` at 80 MHz, ``ring_clk`` at
20 MHz, and ``scan_en`` and ``test_mode`` at 0.

``shift`` is scan shift, with both clocks at 20 MHz, ``test_mode`` at 1 and
``scan_en`` at 1. Every flop is a scan flop. The flops are swapped for scan
flops after the floorplan and stitched by location after the first global
placement into eight chains. Chains 0 to 6 are on ``clk`` and chain 7 on
``ring_clk``, so no chain crosses clock domains. ``test_mode`` bypasses both
reset synchronizers and holds every clock gate open. ``scan_en`` has its own
buffer tree and holds both chip selects of every SRAM inactive, so the SRAMs
neither read nor write during shift. The scan ports stand in the RTL, with
``scan_out`` tied low there, so that the RTL, the netlist and the LEF have the
same ports.

Power
=====

Cells take ``VDD`` and ``VSS`` on met1 rails. Vertical met4 straps cover every
region that has rows, because met1 reaches met5 only through met4. These
regions are the logic band, both channels, the eight gaps, and the strips west
and east of the SRAM rows. Horizontal met5 straps cover the whole block, the
SRAMs included, and join the SRAMs' met4 supply rings by via4. The met5 straps
are the block's supply pins and are shared with the chip's grid.

Static drop must stay within 3% per rail, with the straps fed only at their
west and east ends and each SRAM drawing 4 mW. The block draws about 70 mW,
44 mA at 1.60 V, of which the ten SRAMs take 40 mW. The logic's 30 mW is an
estimate until the workload run gives its activity. A met5 strap of width w fed at both ends over the die width L
drops I * rho * L / (8 * n * w) at its middle, with n straps per net and
rho = 0.0285 ohm per square. The plan is met5 straps 1.6 um wide with each net
every 40 um (VDD and VSS 20 um apart), so n = 41 and the drop is about 8 mV,
0.5% of 1.60 V. The 40 um pitch puts at least one strap of each net over every
50 um channel. The met4 straps are 1.6 um wide with each net every 80 um in the
band, the channels and the strips, and one pair in each gap. Current runs at
most 40 um along met1 to a met4 strap and 20 um along met4 to a met5 strap, so
the met1 and met4 drops are well under 1 mV at this density. The grid
therefore meets the limit with margin for a higher logic power.

Floorplan
=========

Outline
-------

The outline is a rectangle twice as wide as tall, sized for 45% starting
utilization, that is the macro area plus the synthesized standard-cell area
with scan flops, over the core area. It is fixed at RTL freeze.

The synthesized area is not known yet. The outline below is derived from the
estimate of 0.55 mm2 of cells, and the first synthesis replaces that estimate
before the outline is frozen.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - SRAM area
     - 10 * 479.78 um * 397.5 um
     - 1.907 mm2
   * - Cell area (estimate)
     -
     - 0.55 mm2
   * - Core area at 45%
     - (1.907 + 0.55) / 0.45
     - 5.46 mm2
   * - Core, with a 10 um margin to the die edge
     - W = 2H + 20 um and W * H = 5.46 mm2 give H = 1,647 um, rounded up
     - 3,320 um x 1,650 um
   * - Die outline
     -
     - 3,340 um x 1,670 um
   * - Utilization
     - 2.457 / (3.320 * 1.650)
     - 44.9%

The floorplan script snaps the core to the row and site grid.

SRAM rows
---------

Lane 0's five SRAMs form a row along the north edge and lane 1's along the
south edge. From west to east the order is ``cfg``, ``phase``, ``freq``,
``prev``, ``integ``, the order in which the pipeline first needs them. The
north row is placed R0 and the south row MX, so that each macro's LEF bottom
edge faces the logic band. That edge carries ``clk0``, ``din0``, ``dout0``,
``wmask0``, ``addr0[0]`` and ``addr1[7:4]``. ``addr0[7:1]``, ``csb0`` and
``web0`` sit on the west side within 171 um of that edge, and ``addr1[3:1]`` on
the east side within 83 um of it. ``dout1``, ``clk1`` and ``addr1[0]`` sit on
the top edge, and ``csb1`` on the east side 15 um below it. A 90 degree
rotation would put the met4 pins on vertical edges, so it is not used.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Size
   * - Row length
     - 5 * 479.78 + 4 * 60
     - 2,638.9 um
   * - West strip (die edge to the first macro)
     -
     - 560 um
   * - East strip (last macro to die edge)
     - 3,340 - 560 - 2,638.9
     - 141.1 um
   * - Channel between each row and the core edge
     -
     - 50 um
   * - Logic band
     - 1,670 - 2 * (10 + 50 + 397.5)
     - 755 um

The macros stand at x = 560, 1,099.78, 1,639.56, 2,179.34 and 2,719.12 um.
The north row spans y = 1,212.5 um to 1,610 um and the south row y = 60 um to
457.5 um.

Channels and gaps
-----------------

Each channel carries the top-edge signals of its row (32 bits of read data,
``clk1``, ``addr1[0]`` and ``csb1`` for each macro) to the gaps, and holds the
registers that capture the read data. That is 35 signals a macro. A 50 um
channel has about 73 met3 tracks, twice what the signals of one macro need,
and leaves room for the capture registers and the clock branch. A 60 um gap
has about 130 met2 and 65 met4 tracks against at most 83 signals (the top-edge
and side pins of the two macros beside it), with room for the clock trunk and
the met4 straps. The
``cfg`` and ``integ`` macros also reach the west and east strips around their
outer ends. No signal can cross a macro, because its obstructions cover met1 to
met4.

The gaps take a partial placement blockage, so that the placer does not fill
their mouths, apart from the SRAM pin drivers below.

Drivers for the SRAM address pins
---------------------------------

The SRAMs' address and write-mask pins allow 0.04 ns of input transition
(typical-only view). At ss a ``buf_16`` with 10 um of wire gives about 0.048 ns,
so no ordinary buffering meets the limit. The floorplan script therefore places
an ``inv_16`` or ``clkinv_16`` within 30 um of each address pin, driven by its
own inverter, which keeps the logic unchanged. That is 16 pins a macro and 160
in all. The wrapper ties ``wmask0`` high, so the 40 mask pins carry constants.
Only pins measured to miss the limit are listed under
``[[timing.macro_pin]]`` in the sign-off configuration, each with its reason.

Logic band and pins
-------------------

The logic band, 755 um tall, holds lane 0's pipeline in its north half and
lane 1's in its south half, both flowing west to east, with the beacon
estimator on the line between them. The west strip holds the input registers
and collision logic, and in its south part the ring stations, the crossings and
the reset synchronizers. The east strip holds the output registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``ch0_*`` in the north half, ``ch1_*`` in the south half
   * - East
     - ``dm0_*`` in the north half, ``dm1_*`` in the south half
   * - South, west of the SRAM row
     - ``ring_*``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*``,
       ``test_mode``
   * - South, in gap 2
     - ``clk``

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Plan
   * - Period at ss, 1.60 V, 100 C
     - 12.5 ns less 0.4 ns uncertainty, 0.6 ns of 5% derate and about 1.4 ns
       of scan-flop clock-to-Q and setup leaves about 10.1 ns of logic a
       stage. One CORDIC iteration with an 18-bit fast adder takes about
       3.4 ns, so two fit (6.8 ns) and three (10.2 ns) do not.
   * - SRAM read (estimate, typical-only view)
     - Data is valid about 6.8 ns after the rising edge (the falling edge at
       6.25 ns plus the macro's delay with 10% derate), and the capture
       register beside the macro takes it about 5 ns before the next edge.
   * - Cells
     - About 34,500 after synthesis and 38,000 placed. Each CORDIC iteration
       is worth 1,300 to 2,200 cells over the four CORDICs, depending on the
       adders that timing needs, so the first synthesis decides N.
   * - Hold buffers
     - Under 8% of cell area, about 0.044 mm2 at the estimated cell area, with
       no delay cells. Short macro-to-flop paths at ff rest on the SRAMs'
       typical-only view and are estimates.
   * - Clock
     - Insertion at most 3.5 ns (plan 3.0 ns) and skew within 0.6 ns
       (Clock tree).
   * - Static drop
     - 3% per rail (Power).

Open points
===========

The cell area, and with it the outline, is an estimate until the first
synthesis. The SRAM read timing, the SRAM hold figures at ff and the SRAM clock
pin loads rest on the macro's typical-only view and stay estimates through
sign-off. The logic power in the grid budget is an estimate until the workload
run gives the activity.
