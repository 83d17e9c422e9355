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
and writes the state back. The derotated sample leaves on the east edge with
its carrier ID and the carrier's lock flag. Throughput is one sample per lane
per cycle, 160 Msps for the block.

The loop filter is a PLL with FLL assist while the carrier is unlocked, and
beacon aiding. Every carrier keeps an estimate of its own Doppler rate. The
rate of one designated beacon carrier, which tracks unaided, becomes a shared
Doppler rate, and every other carrier adds that rate times its own scale to its
frequency. A register ring on its own 20 MHz clock ``ring_clk`` lets you
configure the carriers, restart them and read their status.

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
       accumulators, and the carrier's own rate estimate.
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

The core side of each crossing hands one register access at a time to its
lane or to ``global_registers``, which answers within 50 ``clk`` cycles. A
``CFG`` write or restart reaches the ``cfg`` SRAM 6 edges after the lane takes
the request, and the lane answers one edge earlier. A request that arrives
during the sweep waits for its end. Every other lane register answers one edge
after the request, and a write of it, or of a global register, takes effect at
the edge of its answer.

``CORDIC_ITERATIONS`` (N) is 14, and any value from 12 to 16 is legal. Each
CORDIC has S = ceil(N/2) stages, 7 at N = 14. Trial synthesis at N = 12, 14
and 16 gave 29,443, 31,710 and 33,734 cells, about 1,070 cells an iteration
over the four CORDICs. That is below the 1,300 to 2,200 that the plan allowed,
and the placed design meets the cell target at N = 14, so N stays 14.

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
       beacon-aiding multiply starts, off the recurrence, with R,
       ``beacon_enable`` and ``BEACON_SELECT`` as they stand after this edge.
   * - 4
     - ``COLLISIONS`` counts a sample dropped as a collision.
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
   * - 15
     - The lane announces the write-back to the beacon estimator (``wb_*``,
       with the new rate estimate Rc') in the cycle after this edge.
   * - 16
     - Write data is registered beside the SRAMs. The beacon estimator
       registers whether the write-back is the selected one, and its Rc'.
   * - 17
     - Port 0 of the ``phase``, ``freq``, ``integ`` and ``prev`` SRAMs
       captures the write. The beacon estimator updates its average, and
       ``lane_monitor`` copies the write-back.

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
     - Rc, the carrier's own Doppler rate estimate, signed, in 2^-40 cycle
       per sample per sample of the carrier.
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

The initial state is all zero (P, F, Rc, lock, A and the previous sample). The
sweep after a core reset writes zero to every word of all five SRAMs, so every
carrier is idle and its epochs agree.

A sample reads ``cfg`` and the four state words. If ``slots`` is 0 the sample
is dropped, with no output, no write-back and no count. If ``epoch`` differs
from ``epoch_seen`` the sample is a restart. It uses the initial state in place
of the P, F, Rc, lock, A and previous sample that it read, and it writes
``epoch_seen = epoch`` back. The pipeline never writes ``cfg``.

The frequency word has 4 fractional bits below the phase LSB, so a wide
carrier can hold a frequency step of less than one phase LSB per sample. You
fold the ratio of slot rates into the scale yourself (see Beacon aiding).

Arithmetic
==========

The arithmetic below is bit exact. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``<<<`` a shift left and ``>>`` a logical
shift right. ``sextK(x)`` sign-extends x to K bits and ``signedK(x)`` reads the
low K bits of x as a two's-complement number. ``saturateK(x)`` forms x exactly
and limits it to [-2^(K-1), 2^(K-1) - 1]. Every sum wraps at its stated width
unless it is saturated.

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
absolute values are taken of the 14-bit outputs. While the carrier is unlocked
its steps shrink with its proportional shift kp, the same ``cfg`` field that the
loop filter reads for the sample::

   s     = lock ? 0 : min(max(kp - 5, 0), 5)
   hit   = (|dm_i| >= 2 * |dm_q|) and (|dm_i| >= 64)
   A'    = hit ? min(A + (32 >> s), 4095) : max(A - (96 >> s), 0)
   lock' = lock ? (A' >= 1024) : (A' >= 3072)

From A = 0 a carrier needs N = 96 * 2^s hits in a row to lock: 96 for kp of 5
and below, 192, 384, 768 and 1,536 for kp of 6 to 9, and 3,072 for kp of 10 and
above. The steps keep the ratio 1 to 3, so the detector climbs only above 75%
hits at every kp. A locked carrier takes the full steps, so from A = 4095 it
loses its lock after 32 misses in a row at every kp.

Release 1.0 used the full steps (s = 0) at every kp. Lock was then declared
after 96 hits whatever the loop's bandwidth, and a narrow loop could be
declared locked with more frequency error than it holds once the FLL stops.

Frequency error at lock
~~~~~~~~~~~~~~~~~~~~~~~

While the carrier is unlocked, the FLL runs and the phase error e of every hit
lies within W = atan(1/2) = 0.0738 cycle. With a frequency error D in cycles
per sample, e moves by D - Kp e per sample, where Kp = 2^-kp is the
proportional gain. N hits in a row therefore bound the error at which lock is
declared::

   D_lock <= 2 W / (N - 1) + Kp W

With N = 96 * 2^(kp - 5) this is (0.0493 + 0.0738) * 2^-kp = 0.123 * 2^-kp
cycle per sample for kp of 6 to 10, or 38,400 * 2^-kp * n Hz for a carrier of n
slots (150 Hz at kp = 8 and 38 Hz at kp = 10 for one slot). For kp of 5 and
below it is 2 W / 95 + Kp W, which is 486 Hz plus Kp W per slot at one slot.

After the declaration the FLL stops, and the PLL must take D_lock without its
phase error leaving the hit window for the 22 misses in a row that end the
lock. That is the hold-in range that sets N. For a frequency step that starts
at e = 0, the phase error peaks at p D / wn, with p = 0.546, 0.456 and 0.368
for damping 0.5, 0.71 and 1.0, which allows 0.135, 0.115 and 0.100 Kp. At the
declaration the worst case starts at e = W instead, moving outward, so the
hold-in range is found by search on the linear loop. With N = 96 * 2^(kp - 6),
the first choice, D_lock reached 0.172 Kp, and a noiseless tone at the
window's edge lost its lock after the declaration (design review, DR-25). With
N = 96 * 2^(kp - 5), D_lock is at most 0.123 Kp, and the search found no miss
after the declaration for damping 0.5 to 1.0. ``model/loop_figures.py --case bound`` sweeps the
offset and the start phase of noiseless tones for every gain row of the
interface and checks both the error at the declaration and that no lock is
lost after it. At kp of 11 and above s stays 5, N = 3,072 is smaller than
96 * 2^(kp - 5), and the bound no longer holds, so the interface limits the
gain rows to kp of 10 and below.

Loop filter and NCO
-------------------

``lock`` is the lock state as read (0 on a restart), and m and e come from the
carrier's ``cfg`` word. R is the beacon rate (Beacon estimator), and
``beacon_enable`` and ``BEACON_SELECT`` are registers of the global station
(interface document, Register map). The loop filter takes all three as they
stand after edge 3 of the sample. ``beacon_here`` is 1 when
``BEACON_SELECT[8]`` equals the lane number and ``BEACON_SELECT[7:0]`` equals
the sample's carrier ID::

   aid      = (beacon_enable and not beacon_here)
                ? ((R * m + 2^(4 + e)) >>> (5 + e)) : 0
   fll      = lock ? 0 : ((sext32(e_f) <<< 12) >>> kf)
   integral = (sext32(e_p) <<< 8) >>> ki
   d        = aid + fll + integral                           32-bit wrap
   F'       = F + d                                          32-bit wrap
   P'       = P + (F' >>> 4) + ((sext32(e_p) <<< 12) >>> kp) 32-bit wrap
   d4       = saturate27(d <<< 4)
   Rc'      = saturate27(Rc + ((d4 - Rc + 8) >>> 4))

``aid``, ``fll``, ``integral`` and d are in 2^-36 cycle per sample, and d
equals F' - F. R * m is the 35-bit signed product of the 27-bit signed R and
the 8-bit unsigned m. The added 2^(4 + e) rounds the aid to nearest, with
halves rounded up, and the aid fits 32 bits for every R, m and e. d4 is d in
2^-40 units. ``d4 - Rc + 8`` is formed in 28 bits, and the 8 rounds the update
to nearest. The 28 bits hold every value that occurs, because Rc never falls
below -2^26 + 8.

The beacon carrier itself is never aided, whatever its m and e. FLL assist acts
only while the carrier is unlocked. The proportional path acts on the phase
alone, and the integral, FLL and aid paths all accumulate in F, so a locked
carrier follows its frequency over the whole range of F. Rc' is the carrier's
frequency change per sample, averaged with a weight of 1/16.

The write-back is ``phase = P'``, ``freq = F'``, ``integ = {epoch, lock',
Rc'}`` and ``prev = {A', c_q, c_i}``. The sample's outputs are ``dm_i``,
``dm_q``, the carrier ID and ``lock`` as read.

Beacon estimator
----------------

The beacon estimator runs on the ungated clock. It averages the rate estimate
Rc' of the beacon carrier and publishes the average as R, the value that the
aid uses and ``BEACON_RATE`` reads. A core reset clears all of its state. The
averaging shift w is ``BEACON_SELECT[19:16]`` (reset value 12).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - State
     - Width
     - Content
   * - ``acc``
     - 43-bit signed
     - Average of Rc', in 27.16 fixed point (2^-56 cycle per sample per
       beacon sample)
   * - ``primed``
     - 1
     - ``acc`` holds an average
   * - ``count``
     - 0 to 127
     - Qualified write-backs since the candidate was taken
   * - ``candidate``
     - 27-bit signed
     - The next value of R
   * - R
     - 27-bit signed
     - Published beacon rate, in 2^-40 cycle per sample per beacon sample

The estimator acts on each write-back of the selected carrier on the selected
lane while ``beacon_enable`` is 1. Such a write-back is qualified when the lock
state as read and lock' are both 1 and the sample is not a restart. With x the
Rc' of a qualified write-back, the estimator updates its state as follows::

   acc'       = primed ? acc + (((x <<< 16) - acc) >>> w) : x <<< 16
   primed'    = 1
   candidate' = (count == 0) ? saturate27((acc' + 2^15) >>> 16) : candidate
   R'         = (count == 127) ? candidate : R
   count'     = (count == 127) ? 0 : count + 1

The difference and the sum in ``acc'`` are formed exactly in 44 bits. The new
average lies between ``acc`` and ``x <<< 16`` and therefore fits 43 bits. The
rounded candidate always fits 27 bits, and the saturation never acts.

A write-back of the selected carrier that is not qualified sets ``count`` to
0, and so does ``beacon_enable`` at 0. The candidate is then thrown away, while
the average and R hold. A write to ``BEACON_SELECT`` sets ``primed``, ``count``
and R to 0, so that the aid is zero until the new beacon publishes its first
rate and the old beacon's rate never meets the scales written for the new one.
Apart from a core reset and a reselection, R changes only at a qualified
write-back with a count of 127.

The candidate taken at a count of 0 is therefore published at the 128th
qualified write-back, after 127 more, and the qualified write-back after that
takes a new candidate. R takes a new value only after 128 qualified write-backs
in a row, with no unqualified write-back, ``BEACON_SELECT`` write or
``beacon_enable`` at 0 among them. Only a reselection restarts the average, so
that a fade, an unlock or a restart of the beacon never lets a single noisy
rate prime it. The first qualified write-back after a reselection starts the
average from its own x.

The lanes announce each write-back with its Rc' in the cycle after edge S + 8.
The estimator registers the selection and Rc' at edge S + 9 and updates at edge
S + 10, the edge of the SRAM write. The interface document (Requests that
meet) gives the outcome when a write of ``BEACON_SELECT`` or ``CTRL`` meets a
write-back of the beacon.

A one-slot beacon writes back once every 256 cycles. At w = 12 this gives the
following figures, and for a beacon of k slots they are k times shorter.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Quantity
     - Arithmetic
     - Result
   * - Write-back period
     - 256 * 12.5 ns
     - 3.2 us
   * - Averaging time constant
     - 3.2 us / -ln(1 - 2^-12), about 4,096 write-backs
     - 13.1 ms
   * - Publication delay (128 qualified write-backs)
     - 128 * 3.2 us
     - 0.41 ms

The interface document (Beacon) gives the rule for the beacon's gains and the
order in which you change the beacon and the scales.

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
   * - Rc (saturating) and R, rate
     - +-2^-14 cycle per sample per sample
     - 2^-40 cycle per sample per sample
   * - e_p, phase error
     - +-1/4 cycle
     - 2^-20 cycle

F wraps at its range of +-1/32 cycle per sample. For a one-slot carrier
(312.5 ksps) that is +-9.77 kHz, and for an eight-slot carrier (2.5 Msps)
+-78.1 kHz. A locked carrier tracks over that whole range. A larger Doppler
offset must be removed ahead of the block by the gateway's ephemeris
pre-compensation (integration notes, Frequency range). The rate range is
+-5.96 MHz/s for a one-slot carrier, and a beacon at 1 kHz/s gives R = 11,259.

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
accumulators and the rate update sit on the recurrence in edges 12 to 15, and
the 27 by 8 bit beacon-aiding multiply starts at edge 3, off the recurrence.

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
with its test enable on ``test_mode``), and from release 1.4 nine more for its
register groups (Release 1.4 power). The gated domain contains the lane's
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
   * - Pin up through gap 2 to the middle of the band (y = 823 um)
     - 823 um
   * - East along the band to gap 4 (x = 1,619 um to 2,699 um)
     - 1,080 um
   * - North through gap 4 to the north channel (y = 1,606 um)
     - 783 um
   * - East along the channel to ``clk1`` (x = 3,180 um)
     - 481 um
   * - Total
     - 3,167 um

A stage costs about 0.43 ns at ss with 5% derate and its wire (an estimate from
the cells' ss views). With a single gate at the lane centroid and 500 um
segments the route takes eight stages, about 3.4 ns, which leaves no room under
the 3.5 ns cap. With cloned gates and 1 mm segments it takes five stages (root
buffer, three trunk repeaters and the gate clone), about 2.2 ns. The plan is at
most 3.0 ns of insertion at ss for every ``clk`` sink, and skew within 0.6 ns
over every sink, SRAM clock pins included. These figures are estimates, because
the SRAMs' clock pin loads come from their typical-only view, and the first
clock tree replaces them. The project's own script measures insertion and skew
at ss.

``ring_clk`` enters on the south edge in the south-west corner beside the ring
stations, and its tree stays in that corner. It has the same 3.5 ns cap.

Port timing is counted from the mean clock arrival at the sinks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``ch*`` inputs
     - ``clk``
     - 5.6 ns
     - 20 ns
   * - ``dm*`` outputs
     - ``clk``
     - 6.25 ns
     - 20 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20 ns
     - 20 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 5.6 ns in, 6.25 ns out
     - 20 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 5.6 ns in, 6.25 ns out
     - 20 ns

The scan ports carry no data in ``func``, but they keep the channelizer and
demodulator budgets there so that every path stays bounded. Minimum external
delays are 0 ns. Input ports go straight into registers beside the pins, and
output ports come straight from registers beside the pins.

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
and east of the SRAM rows. The met4 straps are 1.6 um wide with each net every
27.6 um, under half the 60 um gap, so every gap holds straps of both nets.
Horizontal met5 straps, 1.6 um wide with each net every 27.2 um, cover the
whole block, the SRAMs included, and join the SRAMs' met4 supply rings by via4.
The met5 straps are the block's supply pins and are shared with the chip's
grid.

Static drop must stay within 3% per rail, with the straps fed only at their
west and east ends and each SRAM drawing 4 mW. The block draws about 70 mW,
44 mA at 1.60 V, of which the ten SRAMs take 40 mW. The logic's 30 mW is an
estimate until the workload run gives its activity.

Sign-off counts each SRAM at its Liberty view's own internal power (3.09 mW on
the workload) plus the 4 mW of the specification, about 7.1 mW in all, and the
routed logic draws 76.6 mW at tt on the workload, not 30 mW (Release 1.4
power). Release 1.3's 147.5 mW is therefore 70.9 mW of SRAMs and 76.6 mW of
logic, and the drop analysis is pessimistic by 3.09 mW a macro. A met5 strap of width w
fed at both ends over the core width L drops I * rho * L / (8 * n * w) at its
middle, with n straps per net and rho = 0.0285 ohm per square. With
L = 3,242 um and n = 60 over the 1,621 um core height, the drop is about
5.3 mV, 0.33% of 1.60 V. The 27.2 um pitch puts at least one strap of each net
over every channel. Current runs at most 14 um along met1 to a met4 strap and
14 um along met4 to a met5 strap, so the met1 and met4 drops are well under
1 mV at this density. The grid therefore meets the limit with margin for a
higher logic power. These figures are estimates until the sign-off IR drop
analysis of a routed run.

Floorplan
=========

Outline
-------

The outline is a rectangle twice as wide as tall, sized for 45% starting
utilization, that is the macro area plus the synthesized standard-cell area
with every flop swapped for its scan flop, over the core area. The floorplan
stage derived it from the area report of each synthesis run until RTL freeze.
RTL freeze is declared on the RTL of commit 8d32be0. The core below, from the
synthesis of that RTL, is now fixed in the flow settings (``FROZEN_CORE``), the
die is made exactly twice as wide as tall round it, and an RTL change after
freeze needs a reason from a report, a review or a failing test, named in its
commit. The die area must lie between 5.40 and 5.45 mm2.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Arithmetic
     - Result
   * - SRAM area
     - 10 * 479.78 um * 397.5 um
     - 1,907,126 um2
   * - Standard cells (synthesis at freeze, 33,638 cells, 9,699 flops)
     -
     - 433,821 um2
   * - Scan flops in place of the flops
     -
     - 60,723 um2
   * - Core area at 45%
     - (1,907,126 + 433,821 + 60,723) / 0.45
     - 5.337 mm2
   * - Core height
     - sqrt(5.337 mm2 / 2) = 1,633.6 um, snapped to 601 rows of 2.72 um
     - 1,634.72 um
   * - Core width
     - 2 * 1,634.72 um, snapped to the 0.46 um site
     - 3,269.22 um
   * - Die height
     - core height plus a 7 um margin above and below, rounded up to a whole
       micrometre (the width, halved, needs less)
     - 1,649 um
   * - Die outline
     - 2 * 1,649 um by 1,649 um
     - 3,298 um x 1,649 um (5.438 mm2)
   * - Core origin
     - centred, snapped to the 0.46 um site and the 2.72 um row
     - (14.26, 8.16) um
   * - Margins
     - west, east, south, north
     - 14.26, 14.52, 8.16 and 6.12 um
   * - Starting utilization
     - 2,401,670 / (3,269.22 * 1,634.72)
     - 44.94%

The die is exactly twice as wide as tall, because it is the outline that the
LEF gives the chip. The core keeps the size fixed at RTL freeze, so the core
alone is 2.000 to 1 only to the site and row grid, and the margins round it
differ. The north margin is the narrowest, and that edge has no pins.

The placement at freeze holds 40,756 standard cells (tap cells not counted) and
45,192 taps, a utilization of 46.91%, with 0.084 ns of worst setup slack at ss
after detailed placement with ideal clocks.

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
the top edge, and ``csb1`` on the east side 15 um below the top edge. A 90
degree rotation would put the met4 pins on vertical edges, so it is not used.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Size
   * - Row length
     - 5 * 479.78 + 4 * 60, with each macro snapped to the site
     - 2,639.0 um
   * - West strip (core edge to the first macro)
     -
     - 559.82 um
   * - East strip (last macro to the core edge)
     - 3,283.48 - 3,213.10
     - 70.38 um
   * - North channel (row to the core edge)
     - 1,642.88 - 1,587.80
     - 55.08 um
   * - South channel (core edge to the row)
     - 58.70 - 8.16
     - 50.54 um
   * - Logic band
     - 1,190.30 - 456.20
     - 734.10 um

The macros stand at x = 574.08, 1,113.66, 1,653.70, 2,193.28 and 2,733.32 um,
so the gaps are 59.80 um and 60.26 um wide in turn. The north row spans
y = 1,190.3 um to 1,587.8 um and the south row y = 58.7 um to 456.2 um. The
top edges are snapped to 0.8 um above a multiple of 6.9 um from the die
origin, which leaves the channels 55 um and 51 um wide against the 50 um that
the floorplan asks for.

Channels and gaps
-----------------

Each channel carries the signals at the top of its row to the gaps, and holds
the registers that capture the read data. For each macro these are the 32 bits
of read data, ``clk1`` and ``addr1[0]`` on the top edge, and ``csb1`` on the
east side just below it, 35 signals a macro. A 51 um channel has about 75 met3
tracks, twice what the signals of one macro need, and leaves room for the
capture registers and the clock branch. A 60 um gap has about 130 met2 and 65
met4 tracks against at most 83 signals (the top and side pins of the two
macros beside it), with room for the clock trunk and the met4 straps. The
``cfg`` and ``integ`` macros also reach the west and east strips around their
outer ends. No signal can cross a macro, because its obstructions cover met1 to
met4.

Each gap takes a soft placement blockage from the core edge through the gap to
20 um into the band, so that the placer does not fill the gap or its mouth.
The SRAM pin drivers below are placed there on purpose.

The nets of every pin on an SRAM face turn along the face to their registers,
so the rows in front of a face need more routing room than the rest of the
band. Global placement therefore fills a strip 40 um deep along each face to
at most 35%, and packs the rest of the band to a density of 0.45. The strips
are removed before legalization. With the stock density of 0.60 and no
strips, global routing overflowed on 24 horizontal gcell edges in front of the
``phase`` and ``freq`` SRAMs (run r07).

Drivers for the SRAM address pins
---------------------------------

The SRAMs' address pins allow 0.04 ns of input transition. The macro's
typical-only view measures that limit from 10% to 90%, while the cells' tables
use 20% to 80%, so an ``inv_16`` alone gives 0.042 ns to 0.065 ns at the pin.
The floorplan stage therefore drives each address pin through a chain of
``buf_4``, ``inv_16`` and ``clkinv_16`` placed within 30 um of the pin and
fixed there. The two inverters keep the logic unchanged, and the buffer gives
the inverters a sharp input edge whatever the slope of the net. That is 16
address pins a macro and 160 chains in all. The wrapper ties the 40 ``wmask0``
pins high, so they need no driver. The first placement run measures at most
0.0385 ns at these pins. A pin that a run measures above the limit is listed
under ``[[timing.macro_pin]]`` in the sign-off configuration, with its reason.

Logic band and pins
-------------------

The logic band, 720 um tall, holds lane 0's pipeline in its north half and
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
     - About 38,000 placed. Outline gives the counts at RTL freeze (40,756
       placed), and Units the cost of a CORDIC iteration.
   * - Hold buffers
     - Under 8% of cell area, about 0.048 mm2 at the 599,733 um2 of the
       placement at freeze, with no delay cells. Short macro-to-flop paths at ff
       rest on the SRAMs' typical-only view and are estimates.
   * - Clock
     - Insertion at most 3.5 ns (plan 3.0 ns) and skew within 0.6 ns
       (Clock tree).
   * - Static drop
     - 3% per rail (Power).

SRAM corner estimate
--------------------

The kit gives the SRAM a typical view only, and sign-off reads it at ss and ff
with a 10% derate. A macro of this kind is much slower than that at ss. To
estimate it, the SRAM's delays and checks are scaled by the kit's own
standard-cell ratios between corners, taken from the kit's Liberty files for
tt 1.80 V 25 C, ss 1.60 V 100 C and ff 1.95 V -40 C at one operating point, a
0.1 ns input and clock transition and a 0.01 pF load
(``flow/corner_ratios.py``).

.. list-table:: Kit ratios (``make corner-ratios``)
   :header-rows: 1

   * - Cell and arc
     - tt (ns), rise and fall
     - ss/tt
     - ff/tt
   * - ``inv_1``, A to Y
     - 0.114, 0.081
     - 1.345, 1.580
     - 0.814, 0.660
   * - ``buf_1``, A to X
     - 0.154, 0.145
     - 1.678, 1.628
     - 0.664, 0.726
   * - ``nand2_1``, A to Y
     - 0.123, 0.101
     - 1.425, 1.934
     - 0.806, 0.631
   * - ``dfxtp_1``, CLK to Q
     - 0.368, 0.341
     - 1.945, 1.879
     - 0.647, 0.656
   * - ``sdfxtp_1``, CLK to Q
     - 0.369, 0.341
     - 1.945, 1.876
     - 0.648, 0.656
   * - ``dfxtp_1``, D setup
     - 0.059, 0.122
     - 2.233, 2.245
     - 0.561, 0.720
   * - ``sdfxtp_1``, D setup
     - 0.109, 0.217
     - 2.298, 2.093
     - 0.546, 0.657
   * - ``dfxtp_1``, D hold
     - -0.035, -0.064
     - 2.094, 1.705
     - 0.578, 0.879
   * - ``sdfxtp_1``, D hold
     - -0.080, -0.141
     - 2.131, 1.723
     - 0.565, 0.760

The SRAM takes the ratio that costs it most slack. At ss its delays take the
largest delay ratio, 1.945 (clock to Q), and its setup values the largest
setup ratio, 2.298. At ff its delays take the smallest delay ratio, 0.631
(``nand2_1`` fall), and its hold values, which are negative, the smallest hold
ratio, 0.565, which brings them closest to zero. The analysis applies these
with ``set_timing_derate -cell_delay`` and ``-cell_check`` on the SRAM
instances, on top of sign-off's 10%, so the read data comes 0.73 to 1.04 ns
after the falling edge at ss and the hold value is -0.032 ns at ff.

.. list-table:: Worst SRAM slack, typical view and scaled, worse lane, run r08 (ns, estimates)
   :header-rows: 1

   * - Pins
     - Setup ss
     - Setup ss, scaled
     - Hold ff
     - Hold ff, scaled
   * - ``addr0``
     - 7.652
     - 7.519
     - 0.393
     - 0.369
   * - ``addr1``
     - 5.698
     - 5.564
     - 0.509
     - 0.485
   * - ``din0``
     - 9.550
     - 9.416
     - 0.161
     - 0.137
   * - ``csb0``, ``web0``
     - 9.028
     - 8.894
     - 0.299
     - 0.275
   * - ``csb1``
     - 7.567
     - 7.434
     - 0.478
     - 0.453
   * - ``dout0``
     - 3.969
     - 3.608
     - 6.547
     - 6.421
   * - ``dout1``
     - 3.898
     - 3.538
     - 6.508
     - 6.390

Every SRAM path keeps positive slack with the SRAM scaled, so no layout change
was needed for it. The integration notes give the SRAM timing that the layout
tolerates, which a characterized view must meet.

Release 1.1 ECO
===============

Release 1.1 changes only the lock detector (Lock detector), as a functional
ECO of release 1.0's routed layout. Release 1.0's RTL, model, testbench and
flow scripts stay as they are, so that ``make finish`` still rebuilds its
database byte for byte. The RTL change and the model and test changes are
patches in ``eco/``, which ``make eco-source`` applies to a copy in
``build/eco/src/``.

The patch adds a 3-bit shift s to each lane's lock detector, decoded from the
registered kp at edge 4 and carried to the hit edge (edge 12) beside the
accumulator, 27 flip-flops a lane. The update stage takes s to choose its
steps, so the accumulator's and the lock's next-state logic changes (13
registers a lane). No pipeline stage is added, and the carrier loop stays at
17 cycles.

The size of the patch is estimated from the two synthesized netlists by
``flow/eco_patch.py`` before any layout work, and it sets the goals of the
ECO's sign-off configuration. The patched netlist has 159 cone cells and 54
new registers in the changed registers' cones, and the frozen netlist has 75
cells there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure of the frozen check
     - Goal
     - Basis
   * - Cells added
     - at most 250
     - 213 from the netlists, and room for the buffers and diodes of the
       timing ECO stage and the antenna repair
   * - Cells removed
     - at most 75
     - the frozen netlist's cone
   * - Cells resized
     - at most 20
     - start cells are not touched, so none are expected
   * - Nets rerouted
     - at most 700
     - about three nets a changed cell, with the scan and clock nets of the
       new registers

The ECO keeps the ports, pins, pin order and outline, moves no start cell and
keeps the clock tree except for the 54 new registers, which are clocked from
nearby leaves of their lane's gate. Each new register is stitched into a scan
chain of its lane, and the chains stay within the floorplan check's balance.

Release 1.2 spare cells
=======================

Release 1.2 adds spare cells to release 1.1's routed layout, so that a later
fix of the loop can be made in the metal and via masks alone. It changes no
function, register, port or timing budget. Releases 1.0 and 1.1 stay as they
are, and ``make finish`` and ``make eco-finish`` still rebuild their databases
byte for byte.

Spare set
---------

The set is made of the approved cells that build the logic of a loop fix:
inverters and buffers, nand and nor gates, and-or-invert and or-and-invert
gates, xor and xnor, mux2, the full and half adders, the drive-4 scan flop
that release 1.1's new registers use, and the tie cell. The gates are of
drive 2. ``flow/spares.toml`` holds the set, and ``flow/spare_plan.py``
places it on the start layout.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Kind
     - Groups
     - Cells of each group
   * - Lock
     - 2
     - 8 ``inv_2``, 2 ``buf_2``, 4 ``nand2_2``, 2 ``nand3_2``, 8 ``nor2_2``,
       2 ``nor3_2``, 8 ``a21oi_2``, 2 ``a22oi_2``, 4 ``o21ai_2``,
       2 ``o22ai_2``, 2 ``xor2_2``, 2 ``xnor2_2``, 8 ``mux2_2``, 1 ``fa_2``,
       1 ``ha_2``, 6 ``sdfxtp_4`` (62 cells)
   * - Dense
     - 5
     - 4 ``inv_2``, 2 ``buf_2``, 4 ``nand2_2``, 2 ``nand3_2``, 4 ``nor2_2``,
       2 ``nor3_2``, 2 ``a21oi_2``, 2 ``a22oi_2``, 2 ``o21ai_2``,
       2 ``o22ai_2``, 2 ``xor2_2``, 2 ``xnor2_2``, 2 ``mux2_2``, 1 ``fa_2``,
       1 ``ha_2``, 4 ``sdfxtp_4`` (38 cells)
   * - Sparse
     - 19
     - 2 ``inv_2``, 1 ``buf_2``, 2 ``nand2_2``, 2 ``nor2_2``, 1 ``a21oi_2``,
       1 ``o21ai_2``, 1 ``xor2_2``, 1 ``xnor2_2``, 1 ``mux2_2``,
       2 ``sdfxtp_4`` (14 cells)

Each group also has one ``conb_1`` for every 24 spare inputs, seven for a lock
group, five for a dense group and two for a sparse group. That makes 580
spare cells and 77 tie cells in 26 groups.

Groups and places
-----------------

The fixes of the loop land in each lane's lock detector, loop filter and NCO,
and in the beacon estimator, so these regions get the lock and dense groups.
A group sits at the register nearest to the centre of the registers whose
names begin with its prefixes. A lock group's prefixes are the lock
detector's update stage (``accumulator_pipe[12]``, ``step_shift[11]``,
``step_shift[12]``, ``lock_pipe[12]``, ``accumulator_result[13]``,
``lock_result[13]``), where a fix of the hand-over or of the declaration taps
the accumulator, the step shift and the lock bit. A dense group's prefix is
its whole unit (``u_lane0.filter.``, ``u_lane0.oscillator.``,
``u_beacon_estimator.``). The centre alone is not used, because a unit's
registers can lie in clusters with none near their centre: lane 0's lock
detector has registers beside the ``prev`` SRAM and in the band, and none
within 78 um of their centre. A sparse group sits in the same way among each
ring station's registers (``u_station_lane0.``, ``u_station_lane1.``,
``u_station_global.``), and 16 more form a grid over the logic band, in eight
columns that split the core width evenly and two rows in the middles of lane
1's and lane 0's halves of the band.

A group's centre is kept far enough from the SRAM rows that no spare reaches
into the 40 um strip along an SRAM pin face, which global placement keeps at
35% density for the nets that turn along the face (Channels and gaps). The
spares of a group are placed in the free sites nearest to its centre, with
every start cell locked.

Distance
--------

A spare that a fix puts into a path hangs a wire on the net that feeds it and
drives another to its loads. The wire costs about 0.18 fF/um, the mean of
release 1.1's slow-corner extraction (443.9 pF over 2,458 mm of routed wire),
and the transition limit is 0.75 ns. ``make spare-drives`` takes each type's
worst output arc at ss at a 0.22 ns input transition, and gives its drive and
the wire that brings its output edge to the limit with no other load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Drive (kOhm)
     - Delay (ps/um)
     - Wire to the limit (um)
   * - ``sdfxtp_4`` (spare flop)
     - 3.2
     - 0.57
     - 933
   * - ``inv_2``, ``buf_2``, ``nand2_2``, ``mux2_2``, ``fa_2``, ``ha_2``
     - 5.0 to 6.1
     - 0.90 to 1.09
     - 491 to 579
   * - ``nand3_2``
     - 9.3
     - 1.67
     - 319
   * - ``sdfxtp_1`` (most registers of the start layout)
     - 10.2
     - 1.84
     - 281
   * - ``nor2_2``, ``a21oi_2``, ``a22oi_2``, ``o21ai_2``, ``o22ai_2``,
       ``xor2_2``, ``xnor2_2``
     - 12.3 to 13.8
     - 2.21 to 2.49
     - 195 to 233
   * - ``nor3_2``
     - 18.5
     - 3.33
     - 142

Most registers of the start layout are drive-1 scan flops, which reach the
limit at 50.5 fF, and their nets already carry 8 to 33 fF. Every spare of a
lock group therefore lies within 60 um of a register of the update stage, so
that such a register takes a 60 um branch (11 fF) and a spare input, and
every spare of a dense or ring group lies within 100 um of a register of its
unit. A leg longer than 100 um is driven by an ``inv_2``, ``buf_2``,
``nand2_2`` or ``mux2_2``, or by a spare flop. At up to 3.3 ps/um (``nor3_2``) a
gate's own 100 um adds at most 0.33 ns at ss, 3% of the cycle.

The grid puts a spare within about 380 um of any point of the band. A drive-1
register cannot drive that far, so a grid spare serves a fix whose source is
a spare or a strong cell, or one that buffers its source with a spare of a
nearer group. A fix far from every group and fed by a weak register needs the
base layers.

Basis of the size
-----------------

The size follows from a candidate fix of DR-26 (design review), which finds
that a narrow loop of release 1.1 acquires less often at low SNR because the
FLL runs until the longer run of hits. The candidate hands the FLL over at
release 1.0's point and keeps release 1.1's declaration::

   fll = (lock or A >= 3072 >> s) ? 0 : ((sext32(e_f) <<< 12) >>> kf)

A and s are the accumulator and step shift that the lock detector holds at
edge 12, where the filter holds the lock bit that clears ``fll_term`` at
edge 13. In each lane the comparison takes 22 spares of the lock group: a
chain of four OR terms (4 ``nor2_2``, 4 ``inv_2``), six AND-OR terms
(1 ``nand2_2``, 5 ``a21oi_2``) and a 6-to-1 select by s (5 ``mux2_2``). Three
spare flops copy s from ``step_shift[11]``, because lane 1's
``step_shift[12][2]`` starts the worst setup path of the layout (0.006 ns at
the flow's extraction, through the lock update to ``lock_result[13]``), and
one more load there breaks it. The copies join the clock tree and the scan
chains as below. An OR of the result with the lock bit in the filter group
(a ``nor2_2`` and an ``inv_2``) takes over the functional loads of the lock
bit's net (three cells in each lane), while the lock bit keeps its scan load.
The legs from the lock group to the filter group, 370 to 450 um, are driven by
an ``inv_2``.

The lock group holds the candidate with at least two cells of each type used
to spare (4 ``nor2_2``, 3 ``a21oi_2``, 3 ``mux2_2``, 3 ``nand2_2``, 2 ``inv_2``
and 3 flops). The lane's filter group and its NCO group hold 68 more gates
and 8 flops for a second fix.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cost
     - Figure (``make spare-summary``, start layout of release 1.1)
   * - Cell area
     - 6,902 um2, 1.17% of the 588,138 um2 of cells
   * - Leakage at ss, from the cells' Liberty values
     - 3.6 uW, 0.97% of the start layout's 373 uW
   * - Leakage at tt, from the cells' Liberty values
     - 2.7 nW, 1.09% of the start layout's 250 nW

The sign-off power figure is taken at tt, where the spares' leakage is
negligible. Spares with tied inputs do not switch, so they add no dynamic
power and nothing to the static drop beyond their leakage.

Ties and keep-outs
------------------

Every signal input of a spare is tied to an output of a tie cell of its
group, and every output of a spare is left open. The inputs are dealt round
the low outputs of the group's tie cells and then their high outputs, so the
inputs of one cell sit on different nets and each output drives at most 12
inputs. With every input of a full adder or xor on one net, the router put
contacts on neighbouring pins closer than the contact spacing (run r14). A
spare flop is a scan flop with its data, scan data, scan enable and clock
inputs tied, so it is outside the clock tree and the scan chains, and release
1.1's tree and chains stay as they are. A fix that needs a constant takes
either output of a tie cell of the group. The spares, tie cells and tie nets
are marked not to be touched in the database, so that no repair of a later
stage resizes, buffers or removes them. The mark also stops the database from connecting them, so a
metal-only fix clears it on the spares that it uses and on their tie nets,
and sets it again on the tie nets that keep other spares.

A metal-only fix cuts a spare's inputs from the tie net and wires them to the
logic. A spare flop joins the clock tree on the nearest leaf of its domain
with fewer than ten sinks: a leaf of the lane's clock gate in the lock,
filter and NCO groups and the grid, a leaf of the ungated ``clk`` tree in the
beacon group, and a ``ring_clk`` leaf in the ring groups. It joins a scan
chain between two flops on the same leaf's gate or clock: its scan input takes
the previous flop's output, its output drives the next flop's scan input, and
its scan enable joins the neighbours' net. A ``ring_clk`` flop joins the ring
chain (chain 7). A spare buffer can then serve as a hold buffer on the new scan hop.

Goals of the ECO
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure of the frozen check
     - Goal
     - Basis
   * - Cells added
     - at most 670
     - 657 spare and tie cells, and room for antenna diodes and repair
       buffers
   * - Cells removed
     - none
     - no start cell is removed
   * - Cells resized
     - none
     - start cells are not touched
   * - Nets rerouted
     - at most 400
     - the 154 tie nets (both outputs of 77 tie cells), and the start nets
       that the router moves round the new cells (188 in the first trial of
       run r14)

Release 1.3 FLL hand-over
=========================

Release 1.3 fixes DR-26 (design review) in the metal and via layers of release
1.2's routed layout. Release 1.1's longer run of hits before the declaration
keeps the FLL running longer, and at low SNR its noise moves F further than a
narrow loop holds. In release 1.3 the FLL stops at release 1.0's point, while
the declaration keeps release 1.1's run and bound. The spares, every other cell
and the fill stay where they are, and releases 1.0, 1.1 and 1.2 still rebuild
byte for byte.

Rule
----

The loop filter's FLL term becomes::

   h   = A >= 3072 >> s
   fll = (lock or h) ? 0 : ((sext32(e_f) <<< 12) >>> kf)

A is the accumulator as read and s is the carrier's step shift (Lock
detector), so h is set once the carrier has climbed as far as release 1.0
needed to declare lock, 96 hits in a row from A = 0 at every kp. h needs no new
field, because A is stored. While A stays at or above the level the FLL is off
and the PLL pulls in alone, and the FLL runs again as soon as A falls below it.
The declaration, the steps and the loss of lock are release 1.1's, so
``--case bound`` and the bound D_lock hold as before. For kp of 5 and below the
level is the declaration's own, and nothing changes.

A carrier that loses its lock leaves A between 928 and 1023, and s returns to
kp - 5, so for kp of 7 and above h stays set and the FLL stays off until A
falls below the level: after 278 to 310 misses in a row at kp = 10, 123 to 139
at kp = 9, 46 to 54 at kp = 8 and 7 to 11 at kp = 7 (DR-42). Releases 1.0 and
1.1 restart the FLL on the first sample after the loss. The PLL alone then
holds F where it was, and ``--case relock`` measures the relock after a
frequency step against releases 1.0 and 1.1 (loop figures).

h is registered at edge 12 beside the hit edge, from the edge-11 values of A and
s, and the filter takes ``lock_pipe[12] or h`` in place of ``lock_pipe[12]``
for ``fll_term`` at edge 13. s is at most 5, so the level is
``s[2] ? 192 >> s[0] : 3072 >> s[1:0]`` and bit 1 of s is not read while bit 2
is set. The carrier loop stays at 17 cycles.

The hand-over register has no reset, like the other registers of the lane's
pipeline. It is loaded on every edge of the lane's gated clock from the edge-11
registers, which advance on the same clock, so it always holds the value that
belongs to the sample at the hit edge. After a reset the lane's valid flags hold
off every write-back until a sample has passed the whole pipeline, and by then
h was loaded from that sample's A and s.

Acquisition against SNR
-----------------------

``model/loop_figures.py --case acquire`` runs release 1.0's, 1.1's and 1.3's
rules side by side on the same noise, for the gain rows of damping 0.71 from
kp 5 to 10 with kf = 4, one-slot and eight-slot carriers, and SNR of 4 to
12 dB. The tone starts 2 kHz off on a 1 kHz/s ramp at A = 800. Each point has
100 runs of 125,000 samples (0.4 s at one slot, 50 ms at eight), so a share has
a 95% interval of about +-10 points. A run counts as held when its lock flag is
set at its last sample, and two rules are compared on the paired runs by an
exact McNemar test. The sweep takes about 5.5 minutes on 8 processes. Its
batch model is compared bit for bit with ``step_carrier`` before each sweep.

The model reproduces DR-26 well beyond the interval. Release 1.1 holds lock in
no run at kp = 10 and 7 dB and in 22% at 8 dB at one slot, where release 1.0
holds it in 99% and 100%, and kp = 9 at 6 dB falls from 100% to none at both
widths. Release 1.3 holds lock at every point of kp 6 to 10 from 7 dB up in
100% of the runs (99% at kp 10 and 7 dB), as release 1.0 does. The figures are
in the loop figures (Acquisition against SNR).

.. list-table:: Targets of release 1.3
   :header-rows: 1
   :widths: 46 54

   * - Target
     - Basis
   * - Share held at every point of the sweep no lower than release 1.0's
       beyond the 95% interval
     - ``--case acquire``
   * - Error at the declaration within D_lock and no lock lost after it, for
       every case of every gain row
     - ``--case bound``, as release 1.1
   * - No carrier of the loop figures loses lock after its first declaration
     - ``--case gains``, ``fll``, ``ramp`` and ``reselect``
   * - Lock times of the loop figures within 10% of release 1.0's
     - the specification's ``loop_lock_time`` target, measured again

Mapping onto the spares
-----------------------

Lane 0 takes 27 spares of its lock group and lane 1 takes 29, and each lane
takes two of a grid group beside its filter, 60 cells in all. ``flow/metal_fix.toml`` holds the mapping: each used
spare with the net on every pin, the pins that move, the clock leaf and the
scan neighbours. ``flow/metal_fix.py`` checks it against release 1.2's spare
map (type, group, used once, every pin of the type named) and writes the
commands of the fix. The fix stage checks again on the database that every
spare is still free, with every input on a tie cell of its group and every
output open. It clears the not-to-touch mark on the spares that it uses, on
their tie nets and on the start cells and nets whose pins move, connects the
pins, and sets the mark again on all of them and on the new nets. It then
routes the changed nets through ``flow/incremental_eco.tcl`` with every other
wire in place, adds no antenna diode, and fails if the cell count changes.

.. list-table:: Spares of one lane
   :header-rows: 1
   :widths: 22 14 64

   * - Function
     - Group
     - Cells
   * - Input buffers of A[11:7]
     - lock
     - 2 ``buf_2``, 3 ``mux2_2`` with their select left on its tie cell; in
       lane 1 also a ``nand2_2`` and an ``inv_2`` for A[6]
   * - Inverter of s[0]
     - lock
     - 1 ``nor2_2`` with one input left on a low tie output
   * - OR chain p_k = A[11] | ... | A[12-k]
     - lock
     - 4 ``nor2_2``, 4 ``inv_2``
   * - Level tests t_s = p_s | (A[11-s] & A[10-s]), inverted
     - lock
     - 1 ``nand2_2`` (s = 0), 5 ``a21oi_2``
   * - Select by s
     - lock
     - 5 ``mux2_2``, then 1 ``inv_2``
   * - Hand-over register h
     - lock
     - 1 ``sdfxtp_4``
   * - ``lock_pipe[12] or h``
     - grid_5_1 (lane 0), grid_5_0 (lane 1)
     - 1 ``nor2_2``, 1 ``inv_2``

Lane 0 takes A[6] ahead of the hold buffer on its D pin, and so needs no
buffer for it. The gate of a fanout of three would hang three inputs and up to
150 um of wire on a drive-1 register, so each bit of A that feeds three gates
takes one buffer input. ``make metal-summary`` lists the spares used and left in
each group. Each lock group keeps at least two cells of every type but
``buf_2`` and ``mux2_2``, and its five other flops.

The inputs that the fix connects leave their tie nets, and the remaining
inputs of those nets stay tied. Seven inputs of used spares stay on a tie on
purpose in lane 0 and eight in lane 1: the select and the other data input of
each of the three ``mux2_2`` buffers (a high select passes A1 for A[9] and
A[8], a low one passes A0 for A[7]), input B of the ``nor2_2`` inverter on a
low tie output, and in lane 1 input B of the ``nand2_2`` on ``tie_1_high``. The moved pins are the scan input of the register
after h in its chain, and the three functional loads of each lane's
``filter.lock_pipe[12]``, which move to ``lock_pipe[12] or h``. The lock bit
keeps its scan load.

.. list-table:: Changed nets, routed (``make metal-report``, run r17)
   :header-rows: 1
   :widths: 34 22 44

   * - Nets
     - Wire of the whole net
     - Driver and worst slew at ss
   * - A[11:5] at edge 11, to the lock group
     - 99 to 213 um
     - the edge-11 registers (``sdfxtp_1``), 0.40 to 0.71 ns
   * - s at edge 11, to the lock group
     - 621 to 884 um
     - the ``step_shift[11]`` registers (``sdfxtp_4``), or a ``buf_4``
       repeater for s[0] of lane 0, 0.50 to 0.73 ns
   * - h, to the OR in the grid group and the next scan input
     - 226 and 267 um
     - the spare flop (``sdfxtp_4``), 0.25 ns
   * - ``filter.lock_pipe[12]``, to the OR and its scan load
     - 157 and 177 um
     - its register (``sdfxtp_1``), 0.53 and 0.64 ns
   * - ``lock_pipe[12] or h``, to the three gates
     - 171 and 190 um
     - ``inv_2``, 0.29 and 0.31 ns

The edge-11 registers of A lie 60 to 150 um east of their lock group, beyond
the plan's 100 um for a drive-1 source in lane 1. Their slew stays under the
0.75 ns limit because each leg ends on a single input. The three
``step_shift[11]`` nets already crossed 800 um and were at 0.58 to 0.68 ns at
their drivers before the fix, so each takes one input, from the free cell
nearest to its D pin. Five nets end within 0.06 ns of the limit (s[1] and s[2]
and A[6] of lane 0, s[0] and A[8] of lane 1), so no further load may go on
them.

h joins the clock tree on a leaf of its lane's clock gate that drove eight
flops (gate clone 148 in lane 0, clone 165 in lane 1), and it joins the scan
chain between two flops of that leaf: after ``accumulator_pipe[11][3]`` in
lane 0 and after ``write_prev[10]`` in lane 1. Its scan enable is its
neighbours' net. The clock-pin slew of those leaves at tt is 106 and 111 ps
with the new sink, against the 150 ps limit. Hold at ff on the new scan hops
is 0.23 to 0.28 ns with the flow's extraction, so no hold buffer is needed.

Goals of the ECO
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure of the frozen check
     - Goal
     - Basis
   * - Cells added, removed, resized and moved
     - none
     - a metal-only change
   * - Nets rerouted
     - at most 250
     - the 122 nets that the fix changes and the start nets that the router
       moves round them (134 in all in run r17)

The configuration keeps ports, pins, pin order, outline, placement, base layers
and clock tree against release 1.2's routed layout, and holds met5 and via4,
which the chip's grid shares. The two spare flops are excepted from the clock
tree, since each is a new sink. The sign-off command fails an excepted name
that matches no change, so the other used spares and the changed nets are
listed in the generated frozen table as comments.

Release 1.4 power
=================

Release 1.4 has release 1.3's function, ports, pins, abstract, port budgets,
registers and programming, on a new layout with lower power. It is a full flow
from synthesis to GDS with release 1.0's outline, pins, SRAM placement and
grid, and with release 1.2's spare set placed with the logic ahead of the
clock tree. Every mask is new. Releases 1.0 to 1.3 still rebuild byte for byte.

Breakdown of release 1.3
------------------------

The figures below split sign-off's own power of release 1.3 (its power check's
per-instance table on the sustained workload at tt, the run of the sign-off
record) by ``scripts/power_breakdown.py``. ``scripts/power_breakdown.tcl``
finds the clock network in the timing graph, by tracing ``clk`` and
``ring_clk`` from their ports through buffers, inverters and gates to the
register and SRAM clock pins, and sorts its cells by level: the trunk down to
the first split, the branch trees, the lane gates and their clones, the leaf
buffers of the ungated branch, and the delay buffers that balance the tree. The
SRAM address and mask drivers of DR-11 are data cells and are kept apart. The
clock-pin share of the flops is the power of the 1,342 flops whose output
never toggles, per cell type and clock edge, applied to every flop. The sum
equals sign-off's ``power_mw`` within 0.1 mW, or the script fails.

.. list-table:: Release 1.3 by group, tt, sustained workload (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - SRAMs, their Liberty view's internal power
     - 10
     - 30.9
   * - SRAMs, the specification's 4 mW each
     - 10
     - 40.0
   * - Flops (30.9 at their clock pins)
     - 9,755
     - 36.0
   * - Clock trunk
     - 1
     - 0.07
   * - Clock branch trees across the SRAM field (``clkinv_16``)
     - 318
     - 9.5
   * - Lane gates and their clones at the leaves (``sdlclkp_4``)
     - 974
     - 12.5
   * - Leaf buffers of the ungated branch
     - 254
     - 2.7
   * - Delay buffers that balance the tree
     - 321
     - 2.1
   * - ``ring_clk`` tree
     - 35
     - 0.3
   * - SRAM address and mask drivers (data)
     - 480
     - 0.5
   * - Repair, slew, hold and port buffers
     - 3,765
     - 2.1
   * - Other logic
     - 27,832
     - 10.8
   * - Total (sign-off ``power_mw``)
     -
     - 147.5

The logic draws 76.6 mW, of which 58.1 mW toggle on every clock edge whatever
the data does: 27.2 mW in the clock network and 30.9 mW at the flops' clock
pins. Only 13.4 mW is combinational logic. Both lane gates stayed open for the
whole workload, because a lane's gate opens with its enable and not with its
traffic, although samples arrive for only 102.4 of the run's 254.9 us, so the
lanes hold no sample for 59.8% of it (mostly the configuration phase). The estimate of 30 mW counted data
activity and left out the clock, so it was 2.6 times too low.

.. list-table:: Release 1.3 by unit, tt (mW); a data cell counts to the first register it drives
   :header-rows: 1

   * - Unit
     - Lane 0
     - Lane 1
   * - State SRAMs and their wrappers (with the 4 mW each)
     - 37.2
     - 37.2
   * - ``filter``
     - 5.9
     - 5.9
   * - ``derotator``
     - 3.4
     - 3.4
   * - ``vector``
     - 2.9
     - 2.9
   * - Lane pipeline registers (state, tag, write-back)
     - 2.7
     - 2.7
   * - ``oscillator``
     - 1.6
     - 1.6
   * - ``discriminator``
     - 1.4
     - 1.5
   * - ``admission`` and ``lock_check``
     - 1.8
     - 1.9
   * - ``configuration``, ``monitor``, ``registers``, ``output_stage``
     - 1.7
     - 1.7

The shared units draw 2.0 mW (beacon estimator 0.9, core side of the
crossings 0.9, global registers 0.2), the ring side 0.5 mW, and the clock
network 27.2 mW. By clock, each lane gate drives 3,741 flops (14.3 mW), both
clock pins of its four state SRAMs (28.4 mW with the 4 mW each) and 491 or 483
gate cells (6.3 mW). The free clock drives 1,800 flops (6.9 mW) and the two
``cfg`` SRAMs, and ``ring_clk`` 473 flops (0.5 mW).

Measures
--------

.. list-table:: Measures for release 1.4, savings on the workload at tt
   :header-rows: 1
   :widths: 26 20 34 20

   * - Measure
     - Expected saving
     - Cost
     - Taken
   * - The lane gate also waits for a sample in the pipeline (Pipeline
       activity)
     - 14 mW of flop clock pins and 3.6 mW of clone outputs, 60% of the 23.7
       and 6.1 mW of the gated domain; the state SRAMs' own power falls by
       14.8 mW. Nothing at full load.
     - One OR of 19 registers ahead of the gate's enable, no new gate, no
       change of the tree, insertion, skew, hold or scan
     - Yes
   * - Registers of a lane that hold their value, gated in groups
     - 383 flops a lane behind 9 new gates, about 2.4 mW at 3.2 uW a held flop,
       also at full load
     - 18 gates with their clones at the leaves of the ungated branch, in place
       of leaf buffers. Each enable must settle before the clone's clock edge,
       and the monitor and register groups' enables start at the core side of
       the ring crossings
     - Yes
   * - Bits that the pipeline carries further than any stage reads them
     - None: no flop of release 1.3's routed netlist lacks a functional load
     - 
     - No
   * - Fewer, larger leaf clusters and smaller branch inverters
     - About 3 mW of clone and branch power, also at full load
     - The clock-pin slew at tt is 147.7 ps against 150 ps with every clone
       at its largest size, and each change of the tree's depth or sizes
       moves the clock arrival at the port registers, which must stay within
       50 ps of release 1.3's
     - No
   * - Power-driven sizing where slack allows
     - A trial of the router's power recovery on the routed layout without the
       register groups gave 1% less cell area and about 1% less power
     - Setup at ss fell from +0.570 to +0.098 ns at the flow's extraction,
       for less than the register groups save
     - No

The clock targets stay: insertion at most 3.5 ns and skew within 0.6 ns at ss,
clock-pin slew at most 150 ps at tt, hold buffers under 8% of the cell area,
full scan, the carrier loop at 17 cycles, and setup and hold slack at or above
zero at sign-off. Release 1.4 is a drop-in for a chip whose tree is balanced to
release 1.3, so the mean clock arrival at the port registers stays within
50 ps of release 1.3's at ss and at ff (``make power-port-arrival``). The goal
of release 1.4's sign-off configuration is ``power_mw`` at most 135 mW on the
workload, the logic at most 64 mW, 16% below release 1.3's.

Pipeline activity
-----------------

The lane gate's enable becomes::

   gate_enable = gate_open and (pipeline_active or write_select)
   pipeline_active = sample_valid or live_first or live_second
                     or any(flight_valid) or not sweep_done

``gate_open`` is release 1.3's enable (Lane enable in the interface document),
and ``STATUS`` still shows it. ``sample_valid`` is the port register's valid,
which is also the state SRAMs' read select at the next edge, ``live_first``
and ``live_second`` carry a sample through the two edges of the admission
decision, ``flight_valid`` is the list of accepted samples that the pipeline
uses as its valid bits, and ``write_select`` clocks the SRAM write one edge
after the last pipeline stage. The sweep keeps the gate open, as before.

All these terms run on the free clock. While any sample is between the state
read and its write-back, every register of the gated domain advances on every
edge, so each sample's registers stay in step with its valid bit, as in
release 1.3. When no sample is in flight the registers keep stale values in
place of the ones that release 1.3 derived from the idle inputs, and the SRAMs
are not clocked. Every reader of the gated registers qualifies them by a valid
bit: the output stage (which drives 0 between samples), the write-back and the
SRAM write, the monitor copy and the beacon estimator's write-back port. The
ports therefore see release 1.3's values in every cycle. ``test_mode`` still
holds the gate open, and scan is unchanged.

Register groups
---------------

Each lane gets nine gates (``clock_gate`` with the free ``clk``, the group's
load condition as enable, and ``scan_en`` as test enable) for registers that
hold their value most of the time. A register that loaded under ``if (load)``
now loads on every edge of its gated clock, so it takes the same value in
every cycle as before. Asynchronous resets stay.

.. list-table:: Gated register groups, per lane
   :header-rows: 1

   * - Unit
     - Gate
     - Registers
     - Enable
     - Flops
   * - ``cfg_controller``
     - ``request_gate``
     - ``pending_op``, ``pending_address``, ``pending_data``
     - ``request``
     - 38
   * - ``cfg_controller``
     - ``port_data_gate``
     - ``port_data``
     - ``sweep_active`` or the merge step
     - 32
   * - ``cfg_controller``
     - ``done_data_gate``
     - ``done_data``
     - the merge step outside the sweep
     - 32
   * - ``cfg_controller``
     - ``bypass_word_gate``
     - ``bypass_word_first``, ``bypass_word_second``
     - a load of ``port_data`` one or two edges earlier, or a core reset
     - 64
   * - ``lane_monitor``
     - ``copy_gate``
     - ``phase``, ``freq``, ``integ``, ``prev``
     - a write-back of the selected carrier, outside a ``MON_SELECT`` write
     - 128
   * - ``lane_monitor``
     - ``select_gate``
     - ``select``, ``copied``
     - a ``MON_SELECT`` write or such a write-back
     - 9
   * - ``lane_registers``
     - ``local_rdata_gate``
     - ``local_rdata``
     - a local register request
     - 32
   * - ``lane_registers``
     - ``collisions_gate``
     - ``collisions``
     - a clear, or a collision below the counter's top
     - 16
   * - ``state_ram`` of ``cfg``
     - ``access_read_gate``
     - ``access_read_data``
     - a pending port 0 read
     - 32

The bypass words copied ``port_data`` on every edge. They can change only on
the two edges after ``port_data`` loads, so two flags with a reset value of 1
carry that load as their enable, and the copies hold the same values in every
cycle. The new gates stand at the leaves of the ungated branch of the tree
(Clock tree), each with clones for its clusters of at most eight registers.
In shift ``scan_en`` opens them. In functional traffic under ``test_mode`` they
follow their enables, so each register holds exactly as in release 1.3, which
the locked ``gate`` case runs. Registers that load in most cycles
(``port_address``, the state SRAMs' read registers, ``lane_input`` and
``lane_output``) and the shared units and ring side stay ungated.

Release 1.5, the 100 MHz grade
==============================

Release 1.5 is release 1.4's function, ports, pins, abstract, registers,
programming and spare set, closed on a 100 MHz core clock (10.0 ns) for a
channelizer that delivers 256 slots a lane at 390.625 ksps each. Release 1.4
stays the 80 MHz grade. Every port keeps its behaviour cycle for cycle, and
the carrier loop stays at 17 cycles, so a carrier's shortest accepted spacing
and the collision window of 1 to 16 edges are release 1.4's. The layout is a
full flow from synthesis to GDS in ``build/grade`` (``make grade-views``),
with release 1.0's outline, pins, SRAM placement and grid and release 1.2's
spare set placed ahead of the clock tree. The functional SDC is release
1.4's, with the core period as its one variable (``CORE_PERIOD``, 10.0 for
this grade and 12.5 when unset).

Timing of release 1.4 at 10 ns
------------------------------

Release 1.4's routed layout, timed at 10.0 ns at ss with sign-off's
extracted parasitics, misses on 1,194 ends (``scripts/path_classes.tcl``,
run r20). Its netlist was built for 12.5 ns. Synthesis trades every spare
picosecond for area, so each datapath stage came out with the smallest carry
network that met 12.5 ns, and every class of the datapath misses 10 ns by
1.1 to 1.9 ns. The classes that the table leaves out have no late end.

.. list-table:: Late ends of release 1.4's routed layout at 10.0 ns, ss (run r20)
   :header-rows: 1
   :widths: 20 8 10 12 8 42

   * - Class
     - Ends
     - Worst (ns)
     - Total (ns)
     - Depth
     - Worst path and its cause
   * - Vectoring CORDIC
     - 375
     - -1.894
     - -356.8
     - 23
     - ``vector.y[6]`` to ``vector.z[7]``. Two iterations a stage, each an
       18 or 19 bit add or subtract whose direction is the sign of the one
       before, built as a narrow carry chain.
   * - Derotating CORDIC
     - 422
     - -1.882
     - -403.4
     - 23
     - ``derotator.z[1]`` to ``derotator.z[2]``, the angle update of two
       iterations, as above.
   * - Discriminator products
     - 115
     - -1.880
     - -132.3
     - 23
     - ``previous_pipe_q`` to ``cross_minus``, a product of two 10-bit words
       in one stage.
   * - Loop filter and beacon aiding
     - 186
     - -1.867
     - -159.6
     - 20
     - ``aid`` to ``freq_aided``, the 32-bit sum of the aiding term and the
       frequency word.
   * - NCO phase update
     - 28
     - -1.746
     - -24.7
     - 23
     - ``filter.proportional`` to ``oscillator.advanced_pipe``, the
       proportional term added to the 32-bit phase (the frequency step is
       added a stage later).
   * - Beacon estimator
     - 45
     - -1.251
     - -32.1
     - 23
     - ``shift`` to ``average``, the shifted difference added into the
       average.
   * - Lock detector
     - 23
     - -1.087
     - -10.2
     - 17
     - ``lock_pipe`` to ``lock_result``, the hit count's compare.
   * - SRAM read data to registers, registers to SRAM pins, clock gate
       enables, port registers, core side of the crossings
     - 0
     -
     -
     -
     - These paths are short, and the port budgets count from the mean clock
       arrival. No end is late at 10 ns.

Study at 10 ns
--------------

Release 1.4's RTL was then synthesized at 10.0 ns and laid out on release
1.4's floorplan with the scan flops, clock gates, 5% OCV, the SRAMs' 10%
derate and 0.4 ns of setup uncertainty, and with the ring and shift clocks
as they are (run r20). Synthesis builds the same sums with wider carry
networks where the clock asks for them. Its estimate missed 10 ns by
0.06 ns, on an output port path that the layout buffers, with 36,191 cells
and 448,376 um2, 4.1% more cell area than at 12.5 ns.

.. list-table:: Setup at ss of release 1.4's RTL built for 10.0 ns (run r20)
   :header-rows: 1

   * - Stage
     - Wires
     - Late ends
     - Worst slack (ns)
   * - Global placement, before repair, ideal clocks
     - Placement estimate
     - 43
     - -2.682
   * - Detailed placement, after repair, ideal clocks
     - Placement estimate
     - 1
     - -0.034
   * - Trial clock tree, after repair, propagated clocks
     - Placement estimate
     - 0
     - +0.428
   * - Global route
     - Global route estimate
     - 0
     - +0.306

Before repair, the late ends are 26 derotator ends behind the ``phase``
SRAM's read registers (-0.689 ns, the state substitution and the quadrant
split in one stage, across the band from the SRAM), 2 ends each of the vectoring CORDIC, the
discriminator and the loop filter (-0.11 ns and better), one admission end
behind the ``cfg`` SRAM's read register (-0.751 ns) and six scan outputs and
four scan inputs at the chain ends (-2.682 ns, long wires that placement
repair buffers). Repair at
placement and after the tree closes all of them.

Measures
--------

.. list-table:: Measures for release 1.5
   :header-rows: 1
   :widths: 24 24 40 12

   * - Measure
     - Expected gain
     - Cost
     - Taken
   * - Synthesis at 10.0 ns (the SDC's period)
     - Every datapath class, 1.1 to 1.9 ns a path, by wider carry networks
       and products
     - 4.1% more cell area (17,480 um2) and 2,658 more cells. No loop cycle,
       register, scan chain, test or reset change. Power rises with the
       clock and the larger adders.
     - Yes
   * - Repair at placement and after the tree, at 10 ns
     - The last 0.75 ns at placement, mostly long wires from SRAM read
       registers and to the scan outputs
     - Buffers and larger cells within the same utilization. Hold repair at
       ff as before.
     - Yes
   * - Restructure inside a stage (one CORDIC iteration's direction from the
       sign ahead of the sum)
     - About a quarter of a CORDIC stage
     - RTL change and new proof of the angle's range
     - No, not needed
   * - A stage between the state read and the write-back, with a bypass of
       all four state words
     - About 3 ns on the stage that it splits
     - The loop from read to write-back grows to 18 edges. The bypass
       forwards the write data of edge 17 to a read of the same carrier at
       edge 1, so the monitor copy and the beacon update keep their edges. About
       250 flops a lane, a new hold class at ff and new scan flops.
     - No, not needed
   * - Registers moved towards the SRAM pins, useful skew
     - Tenths of a ns on SRAM and port paths
     - Placement constraints and tree changes that move the port-register
       arrival
     - No, not needed

The RTL is therefore release 1.4's, and release 1.5 has no RTL patch. The
carrier loop stays at 17 cycles (16 cycles, 160 ns, from read address to
write), well within the specification's 20. No register is moved or added, so
reset values and the first cycle after each reset are release 1.4's. The scan
chains hold the same flops in chains of the same lengths, but they are
stitched anew by location on the new placement. Their order is therefore new,
and test patterns must come from release 1.5's netlist.

Every figure of this specification that is counted in cycles, samples or
words holds in both grades. Figures in time and frequency follow the slot
rate, which is the core clock divided by 256, so they are those of the 80 MHz
grade unless a section names release 1.5. The main ones are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz (release 1.4)
     - 100 MHz (release 1.5)
   * - Sample rate of one slot
     - 312.5 ksps
     - 390.625 ksps
   * - NCO frequency range, one slot and eight slots
     - +-9.77 kHz, +-78.1 kHz
     - +-12.2 kHz, +-97.7 kHz
   * - Rate range of one slot
     - +-5.96 MHz/s
     - +-9.31 MHz/s
   * - R for a one-slot beacon at 1 kHz/s
     - 11,259
     - 7,206
   * - Lock bound at kp = 6, 8 and 10, one slot
     - 602, 150 and 38 Hz
     - 752, 188 and 47 Hz
   * - Beacon step 4 at w = 12, one slot
     - 105 ms
     - 84 ms
   * - Sweep after ``rst_n``
     - 3.2 us
     - 2.56 us

The clock targets stay: insertion at most 3.5 ns and skew within 0.6 ns at
ss, clock-pin slew at most 150 ps at tt, hold buffers under 8% of the cell
area, the static drop within 3% per rail at the full-load power at 100 MHz,
and only approved cells. The tree is built with release 1.4's settings,
padded towards 2.791 ns.

Result
------

The routed layout of release 1.5, timed as above with sign-off's parasitics,
has no late end at 10.0 ns (run r20). The table gives each class's worst
slack, with release 1.4's layout at 10 ns beside it.

.. list-table:: Worst setup slack by class at 10.0 ns, ss, extracted (run r20, ns)
   :header-rows: 1

   * - Class
     - Release 1.4's layout
     - Release 1.5
   * - Vectoring CORDIC
     - -1.894
     - +0.396
   * - NCO phase update
     - -1.746
     - +0.397
   * - Derotating CORDIC
     - -1.882
     - +0.410
   * - Loop filter and beacon aiding
     - -1.867
     - +0.429
   * - Lock detector
     - -1.087
     - +0.479
   * - Discriminator products
     - -1.880
     - +0.532
   * - Beacon estimator
     - -1.251
     - +0.678
   * - Port registers
     - met
     - +0.849
   * - Lane control, monitor and register copies
     - met
     - +1.014
   * - Clock gate enables
     - met
     - +1.774
   * - SRAM read data to registers
     - met
     - +2.668
   * - Registers to SRAM pins
     - met
     - +3.144
   * - Core side of the crossings
     - met
     - +3.891

Sign-off gives +0.398 ns of setup at 10.0 ns and +0.079 ns of hold. Timed at
9.61 ns, the same layout still passes sign-off's slack check with +0.008 ns,
so its fastest period is about 9.6 ns (104 MHz).

Budgets at 10 ns
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Budget
     - 80 MHz grade (release 1.4)
     - 100 MHz grade (release 1.5)
   * - Logic a stage at ss
     - 12.5 ns less 0.4 ns uncertainty, 5% derate and about 1.4 ns of
       scan-flop clock-to-Q and setup, about 10.1 ns
     - 10.0 ns less 0.4 ns uncertainty, 0.5 ns of 5% derate and about
       1.4 ns, about 7.7 ns
   * - Channelizer inputs (``ch*``)
     - 5.6 ns outside, 6.9 ns inside
     - 5.6 ns outside, 4.4 ns inside
   * - Demodulator outputs (``dm*``)
     - 6.25 ns outside, 6.25 ns inside
     - 6.25 ns outside, 3.75 ns inside
   * - Ring ports (``ring_*``, 50 ns)
     - 20 ns outside
     - 20 ns outside
   * - Crossings and reset inputs
     - ``set_max_delay`` 12.5 ns, one core period
     - ``set_max_delay`` 10.0 ns, one core period

The port budgets are the specification's in ns, so at 10 ns they leave the
block 2.5 ns less on the channelizer and demodulator ports.

Each crossing's bound is one core period, now 10.0 ns, from the same
argument as at 12.5 ns. The ring side holds op, address and data without
change while ``req`` is high. The core side captures them at the first core
edge after its ``sync_2ff`` shows ``req`` high, which is at least one full
core period after the first synchronizer flop could have taken ``req``, so
bits that settle within one core period of ``req`` are stable at capture. The
read data towards the ring is held while ``ack`` is high and is taken after a
``sync_2ff`` on the 50 ns ring clock, so the 10 ns bound is tighter than the
ring side needs. ``core_running``, ``core_ready`` and the handshake bits enter
``sync_2ff`` flops, for which the bound only limits the skew between bits.
Each reset reaches only the ``reset_sync`` flops of its own domain and the
asynchronous clear pins, so one core period bounds its wire as before. The
SDC has no multicycle path, and its false paths are the hold checks of these
asynchronous captures alone.

Release 1.6, the compact 100 MHz grade
======================================

Release 1.6 is release 1.5's block for a chip whose slot for it is at most
4.0 mm2, still twice as wide as tall, with the channelizer on the west, the
demodulators on the east and the register ring on the south. It keeps release
1.5's function cycle for cycle, its ports, port budgets, registers,
programming, spare set and 100 MHz clock. The outline, the pin positions and
every mask are new. The RTL is release 1.5's, synthesized at 10.0 ns, and the
layout is a full flow from synthesis to GDS in ``build/compact``
(``make compact-views``), with release 1.2's spare set placed ahead of the
clock tree and release 1.5's SDC.

Outline
-------

The chip's slot sets the outline, not the 45% starting utilization of the
specification, which would need about 5.4 mm2. The die is the largest 2:1
rectangle in whole micrometres within 4.0 mm2, and the core is the largest on
the site and row grid that leaves a margin of about 7 um round it (6.90 um
to 8.16 um, since 6,117 sites leave no origin on the 0.46 um grid with 7 um
on both sides).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Arithmetic
     - Result
   * - Die outline
     - 2 * h * h <= 4,000,000 um2, h a whole micrometre
     - 2,828 um x 1,414 um (3,998,792 um2)
   * - Core
     - 6,117 sites of 0.46 um by 514 rows of 2.72 um
     - 2,813.82 um x 1,398.08 um (3.934 mm2)
   * - Core origin and margins
     - centred and snapped, west, east, south, north
     - (6.90, 8.16) um, margins 6.90, 7.28, 8.16 and 7.76 um
   * - SRAM area
     - 10 * 479.78 um * 397.5 um
     - 1,907,126 um2, 48.5% of the core
   * - Standard cells (synthesis at 10.0 ns, 36,191 cells, 9,759 flops)
     -
     - 448,376 um2
   * - Scan flops in place of the flops
     -
     - 61,100 um2
   * - Starting utilization
     - 2,416,602 / 3,933,945
     - 61.4%

The starting utilization is therefore 61.4% against 44.9% for releases 1.0
to 1.5. Taps, the spare set, the SRAM drivers, the clock tree and timing
repair add about 3.6 points, so the placed design stands near 65% with the
SRAMs (64.9% to 65.1% over the floorplans below at global route). The
floorplan check holds release 1.6 to a start of 61.4% +- 0.5% and a placed
utilization of at most 66% without taps, in place of release 1.0's 45% and
60%. The macros fill 48.5% of the core, so the routed standard cells without
taps, 618,662 um2, fill 30.5% of the 2,026,819 um2 that is left, against
17.7% (608,391 um2 of 3,437,171 um2) in release 1.5.

Floorplan
---------

The data flow is release 1.0's. A sample enters on the west edge, all five
SRAMs of its lane are read at the address of its carrier, the pipeline runs
east and writes the state back, and the result leaves on the east edge. Each
lane therefore keeps its row of five SRAMs in the order of first use along its
own die edge, lane 0 on the north and lane 1 on the south, with the logic band
between the rows. A 4.0 mm2 die leaves 2,813.82 - 5 * 479.78 = 415 um of core
width beside the five macros of a row, so release 1.0's 560 um west strip and
60 um gaps do not fit, and 1,398.08 - 2 * 397.5 = 603 um of core height for
the band and both channels.

.. list-table:: Floorplan of release 1.6 (``COMPACT_SETTINGS`` in ``flow/compact.mk``)
   :header-rows: 1
   :widths: 26 22 52

   * - Item
     - Size
     - Reason
   * - SRAM orientation
     - north row R0, south row MX
     - Each row's LEF bottom edge, with the write data, the write address and
       ``addr1[7:4]``, faces the band. The top edge holds the read data,
       ``clk1`` and ``addr1[0]``, 35 signals with ``csb1``. Turned the other
       way (floorplan B below), the far edge carries 50 write-port signals and
       the channel under ``cfg`` overflows.
   * - West strip
     - 195.04 um (``MACRO_ROW_START`` 195)
     - Holds both lanes' input registers, the vectoring CORDICs' first
       stages, the ring stations, crossings and reset synchronizers, and the
       41 south pins west of the rows.
   * - Gaps between macros
     - 49.68 um or 50.14 um (``MACRO_GAP`` 50)
     - About 108 met2 and 54 met4 tracks against at most 83 signals of the
       two macros beside the gap, the clock branch and the met4 straps. At
       40 um (floorplan D) one gap edge overflows at global route.
   * - East strip
     - 19.78 um
     - Room for ``integ``'s side pins (``addr1[3:1]``, ``csb1``) and a row of
       taps.
   * - North and south channels
     - 53.04 um and 50.54 um
     - About 75 met3 tracks against the 35 top-edge signals of one macro.
       The top edges are snapped to 0.8 um above a multiple of 6.9 um.
   * - Logic band
     - 499.5 um (y = 456.20 um to 955.70 um)
     - What remains, 68% of release 1.0's band.
   * - Channel screen
     - 20% (``CHANNEL_DENSITY``)
     - Global placement fills each channel to at most 20%. Unscreened
       (floorplan A), the placer moves pipeline registers into the channels,
       where their clock runs through a gap and along the channel, and
       hold repair then delays their fan-in paths.
   * - Face strips and gap blockages
     - 40 um at 35%, 20 um mouths
     - Release 1.0's, for the nets that turn along each SRAM face.
   * - Clock of the strips
     - ``CLOCK_STRIP_IN_BAND`` 1
     - Sinks west and east of the rows are clocked from the band's tree,
       since no macro stands between them and the band. In release 1.0's
       floorplan they were few, and the tree took every sink beyond the
       band's height as a channel sink.

The pins keep release 1.5's edges and order. On the west and east edges each
lane's pins are spread at about 4.1 um, 6 met3 tracks, across the middle of
its half of the band (132 um for the 33 ``ch*`` pins of a lane, 152 um for the
38 ``dm*`` pins). The 41 south pins of the ring, resets and scan lie between
x = 26.9 um and x = 181.9 um at 3.9 um, 8 met2 tracks, and ``clk`` enters in the
gap between ``phase`` and ``freq`` (x = 1,236.7 um), the gap nearest the die
centre.

Study
-----

Release 1.5's netlist (synthesized at 10.0 ns) was taken through placement,
the spare stage, the clock tree and global route on five settings of the flow
(run r22). The first four are floorplans, the fifth is floorplan C with the
strips clocked from the band. Each column gives global route's overflow
after its iterations at detailed placement and at the route stage, the band's
cell density in 50 um bins (``scripts/density_map.py``), and the timing and
clock at global route, as the stage estimates them.

.. list-table:: Floorplans at global route (run r22, A to D on 4 threads, E on 8)
   :header-rows: 1
   :widths: 22 15 15 15 15 18

   * - Figure
     - A
     - B
     - C
     - D
     - E (taken)
   * - Orientation, gaps, west strip, channel screen
     - R0/MX, 50, 195, none
     - MX/R0, 50, 195, none
     - R0/MX, 50, 195, 20%
     - R0/MX, 40, 235, 20%
     - as C
   * - Overflowed edges, detailed placement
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
   * - Band density, mean and 95th percentile
     - 31.8%, 46.7%
     - 32.0%, 46.8%
     - 34.1%, 47.1%
     - 33.5%, 46.9%
     - 34.1%, 47.1%
   * - Channel density, 95th percentile of the row's bins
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
   * - Worst hold, ff (ns)
     - +0.150
     - +0.150
     - +0.150
     - +0.150
     - +0.150
   * - Clock arrival at ss, earliest to latest (ns)
     - 2.773 to 3.540
     - 2.811 to 3.703
     - 2.783 to 3.647
     - 2.812 to 3.628
     - 2.815 to 3.172

Global route estimates the tree's arrival late. Release 1.5's layout reads
2.687 ns to 3.013 ns there and 2.612 ns to 2.814 ns at sign-off. Floorplan A
was taken on to a routed layout to see how far (run r22). Its tree measured
2.615 ns to 3.114 ns, with 0.499 ns of skew, and its setup slack after the
repair on extracted parasitics was +0.007 ns. The latest sinks were input
delay registers and vectoring CORDIC registers in the west strip beside the
north row, which the tree took for channel sinks. The worst setup path,
``admission.sample_q`` to ``vector.y[0]``, carried eight hold buffers
(about 1.5 ns), put there for the short paths from the same register into
those late sinks. Screening the channels (C) took the pipeline out of the
channels but left the strips beside the rows on the channel trees. Clocking
the strips from the band (E) brings the latest sink at the trial tree from
3.320 ns to 2.850 ns, against 2.901 ns for release 1.5.

Floorplan B, with the write face to the die edge, overflows along the south
channel under lane 1's ``cfg`` SRAM (118% of what detailed routing can fill
at x = 345 um), where the write port's 50 far-edge signals and the ring's
wires meet. Floorplan D's narrower gaps overflow one vertical edge at the
band-side west corner of lane 1's ``cfg`` SRAM (x = 234.6 um, y = 448.5 um),
the corner where E's tightest area (103% at global route) also lies. Its
40 um wider strip did not relieve that corner, and its setup at global route
was 0.09 ns below C's. Neither went further.

Clock tree
----------

The tree is release 1.5's with the strips clocked from the band. Each
channel's subtree starts at the row opening nearest the centre of the
channel's leaf clusters. The longest route is lane 0's north subtree. It runs
from the pin through the clock gap to the middle of the band (y = 706 um,
706 um), east along the band to gap 3 (x = 1,763 um, 527 um), north through
gap 3 to the channel (about 670 um) and about 1,000 um east along the channel
to ``integ``'s ``clk1`` (x = 2,771 um), about 2,910 um in all against release
1.5's 3,167 um. The tree is padded towards 2.791 ns as in release 1.5.

Power grid
----------

The grid is release 1.5's. Vertical met4 straps, 1.6 um wide with each net
every 27.6 um, and horizontal met5 straps, 1.6 um wide with each net every
27.2 um, at release 1.0's width and pitch. The core's origin is 8.16 um above
the die's, as in releases 1.0 to 1.5, so the met5 straps stand at the same
heights from the die's south edge (the first ``VDD`` strap at y = 28.56 um)
and the chip's grid meets them at the same phase. The straps are 2,814 um
long, so each carries the current of a shorter strip of logic. By the
estimate of the Power section, with release 1.5's full-load power of
205.6 mW, 51 straps a net and a 2,814 um strap, the drop at a strap's middle
is 0.1285 A * 0.0285 ohm * 2,814 um / (8 * 51 * 1.6 um), about 15.8 mV or
0.99% of 1.60 V, against 15.5 mV over release 1.5's 60 straps of 3,242 um.
Sign-off's drop check in the full-load window measures 12.5 mV on ``VDD``
(0.70%) and 12.2 mV on ``VSS`` (0.68%), both in the middle of the band near
the clock's branch cells (run r23), against 0.77% and 0.76% for release 1.5.
The densest logic is the band's east half (52.6% in one 50 um bin), which is
fed from both strap ends like the rest. Release 1.6 has its own feed-point
file, ``signoff/doppler_tracker_compact.sources.toml``, made by
``flow/power_sources.py`` from its routed layout (``make
compact-power-sources``), because release 1.0's feed points at x = 15.86 um
and x = 3,281.88 um lie off this die.

Result
------

The routed layout of release 1.6, timed at 10.0 ns at ss with sign-off's
parasitics (``scripts/path_classes.tcl``, run r23), has no late end. The
table gives each class's worst slack beside release 1.5's.

.. list-table:: Worst setup slack by class at 10.0 ns, ss, extracted (runs r20 and r23, ns)
   :header-rows: 1

   * - Class
     - Release 1.5
     - Release 1.6
   * - Discriminator products
     - +0.532
     - +0.322
   * - Derotating CORDIC
     - +0.410
     - +0.385
   * - Vectoring CORDIC
     - +0.396
     - +0.391
   * - Loop filter and beacon aiding
     - +0.429
     - +0.467
   * - NCO phase update
     - +0.397
     - +0.477
   * - Beacon estimator
     - +0.678
     - +0.497
   * - Lock detector
     - +0.479
     - +0.534
   * - Lane control, monitor and register copies
     - +1.014
     - +0.558
   * - Port registers
     - +0.849
     - +0.648
   * - Clock gate enables
     - +1.774
     - +1.034
   * - SRAM read data to registers
     - +2.668
     - +2.207
   * - Crossings, core side
     - +3.891
     - +2.256
   * - Registers to SRAM pins
     - +3.144
     - +3.593

Sign-off gives +0.322 ns of setup at 10.0 ns and +0.054 ns of hold, with the
tree at 2.595 ns to 2.851 ns (skew 0.256 ns) and 0.67% of the cell area in
hold buffers. Timed at 9.68 ns, the same layout still passes sign-off's slack
check with +0.002 ns, so its fastest period is about 9.7 ns (103 MHz),
against 9.61 ns for release 1.5.

Release 1.7, SRAM clock drivers
===============================

Release 1.7 is release 1.6 with the SRAM clock pins as clean as the register
clock pins. It keeps release 1.6's function cycle for cycle, its abstract,
pins, port budgets, port timing, SRAM timing budget, spare set and grid. The
change is a clock ECO on release 1.6's routed database in ``build/sramclock``
(``make sramclock-views``), in the manner of the ECO stages of releases 1.1
to 1.3: new cells placed with every other cell held, the changed clock nets
routed again, the timing ECO stage of the release flow and fill.

Cause
-----

The tree builder (``flow/cts.tcl``) takes each SRAM clock pin as a sink like
a register's. It clusters the sinks in leaves of up to eight within 120 um
under a clone of the lane's clock gate (or a leaf buffer of the ungated
branch for the ``cfg`` SRAMs), holds each leaf's slew to 0.2 ns at ss on
placement estimates, and balances the tree by padding and by the leaves' own
loads. After routing, sign-off's clock slew figure counts register clock pins
only, so no check looked at the SRAM pins. ``scripts/sram_clock_slew.tcl``
measures them on release 1.6's routed layout with sign-off's parasitics of run
r23 (run r25). The table lists the ten pins above 150 ps at tt.

.. list-table:: Release 1.6's SRAM clock pins above 150 ps at tt (run r25)
   :header-rows: 1
   :widths: 28 20 8 16 10 10 8

   * - Pin
     - Driver
     - Sinks
     - Wire, of it met1 (um)
     - tt (ps)
     - ss (ps)
     - Arrival at ss (ns)
   * - Lane 0 ``cfg`` ``clk1``
     - ``clock_ungated_leaf148``
     - 6
     - 117, 71
     - 156.5
     - 252.3
     - 2.861
   * - Lane 0 ``integ`` ``clk0``
     - clone 97
     - 8
     - 101, 4
     - 154.9
     - 260.2
     - 2.786
   * - Lane 0 ``prev`` ``clk0``
     - clone 238
     - 8
     - 112, 51
     - 151.8
     - 254.7
     - 2.924
   * - Lane 1 ``freq`` ``clk0``
     - clone 335
     - 8
     - 112, 54
     - 160.2
     - 269.4
     - 2.695
   * - Lane 1 ``freq`` ``clk1``
     - clone 12
     - 6
     - 101, 48
     - 152.2
     - 255.7
     - 2.827
   * - Lane 1 ``integ`` ``clk0``
     - clone 153
     - 8
     - 136, 69
     - 163.4
     - 274.0
     - 2.869
   * - Lane 1 ``integ`` ``clk1``
     - clone 18
     - 7
     - 166, 60
     - 194.0
     - 328.2
     - 2.875
   * - Lane 1 ``phase`` ``clk0``
     - clone 46
     - 6
     - 139, 71
     - 158.5
     - 268.3
     - 2.859
   * - Lane 1 ``prev`` ``clk0``
     - clone 252
     - 8
     - 113, 52
     - 152.9
     - 256.9
     - 2.881
   * - Lane 1 ``prev`` ``clk1``
     - clone 20
     - 8
     - 138, 67
     - 183.6
     - 306.4
     - 2.893

A clone is a clone of the lane's clock gate (``sdlclkp_4``), and every
driver drives the SRAM pin with all its other sinks on one net. Three causes
add up:

* The SRAM's view measures a transition from 10% to 90% of the supply, the
  cells from 20% to 80%, so the timer gives the SRAM pin 4/3 of the figure it
  gives the registers on the same edge. At lane 1's ``integ`` ``clk1`` the
  six registers see 145.4 ps and the SRAM pin 194.0 ps. The 150 ps that the
  block holds register clock pins to allows 200 ps in the SRAM's measure, and
  every pin is within that. This release holds the SRAM pins to 150 ps in
  their own view's measure, which is what the view's tables read.
* Each failing pin shares its driver with 5 to 7 registers and 101 um to
  166 um of wire, 36% to 62% of it on met1. The channel pins (``clk1`` of
  lane 1 in the south channel, lane 0's ``cfg`` in the north channel) reach
  their registers along the channel's row ends, and the band-face pins
  (``clk0``) reach registers up to 50 um into the band. Of the other pins,
  those whose leaf has at most four sinks and 104 um stay under 132 ps, and
  lane 1's ``cfg`` ``clk1`` (six sinks, 91 um) has 143.6 ps.
* The builder judged each leaf at 0.2 ns at ss on placement estimates, and
  the routed channel nets came out longer and lower. Lane 1 has eight of the
  ten, because its south channel holds the read registers of three SRAMs under
  shared leaves.

Fix
---

Each failing pin gets a copy of its driver: the same master, fed from the
same clock, enable and test-enable nets, so a lane gate's copy is one more
clone of that gate, and the ungated leaf's copy one more leaf buffer of the
branch. The copy drives the SRAM pin alone, and the old driver keeps its
registers. ``flow/sram_clock_eco.tcl`` puts each copy in the row just
outside the SRAM's edge at the pin and legalizes it with every other cell
locked, so no start cell moves. The row just outside each SRAM edge is
nearly empty in release 1.6: within 20 um of each new cell it holds 1 um to
7 um of cells, which leaves 70 to 83 of its 86 sites free, so each copy
lands 4 um to 15 um from its pin. The new
nets are 5.7 um to 9.8 um long, on met2 to met4 past the read-data wires at
the far edge. The nets whose pins change are routed again whole: the old
leaves, the new ones, and the clock, enable and test-enable nets that gain a
pin, so an enable net can move along its whole length (lane 1's clone 18
enable, 567 um, now runs 226 um on met3 against 84 um). The router also
moves 13 neighbouring nets by up to 1.4 um, so sign-off counts 62 rerouted
nets against the 49 of the stage's change list.

Unloaded, a copy clocks its SRAM earlier than the old driver did, by 96 ps to
148 ps at ss on sign-off's parasitics (98 ps to 156 ps on the router's,
which the stage reads), because the tree was balanced with the old driver's
heavy load.
No SRAM clock may come later than in release 1.6 at ss, since the read data
of the SRAMs leaves the high phase about 19 ps of room, and the stage stops
if one does. An earlier SRAM clock gives the read data more time and the
SRAM input pins more hold, and takes the same amount from their setup, which
has at least 3.4 ns at ss. The address pins keep their driver chains of
release 1.0 (Drivers for the SRAM address pins), since their data timing is
untouched.

The new cells also move leaves that they do not drive. Each adds a pin and
wire to the tree net that feeds it, and the old drivers lose load. On
sign-off's parasitics at ss, 404 register clock pins come 1 ps or more later
and 85 earlier. The old drivers' registers come up to 31 ps earlier (lane 1's
clone 18), and the 56 registers under the net that feeds the relief copy
below come 22 ps to 24 ps later. The port registers' mean arrival moves by
0.1 ps.

Lane 1's ``freq`` ``clk0`` is the exception. Its driver is the tree's
earliest leaf, and a copy of its own would clock that SRAM 85 ps before every
other sink at ss, which moves the timing model's shortest clock tree path by
80 ps (first routed layout, run r26), beyond the 50 ps that the model's arcs
may move. That pin stays on its driver, and the driver's two farthest
registers move to a copy of their own (``u_lane1.freq_ram.clk0_relief``),
until the pin's slew at ss is within 0.24 ns on the router's extraction. Fed
from the same net, the two registers would come 77 ps early, so the copy is
fed from a later net of the lane's tree within 100 um, which brings them
within the stage's tolerance of 30 ps on the router's extraction. On
sign-off's parasitics they come 40 ps and 42 ps later at ss (18 ps at tt,
6 ps at ff), and their paths keep their slack (hold at ff at least
0.223 ns).

Other ways were tried on the way (run r26). A clock buffer after each copy
brought every pin 78 ps to 118 ps later than in release 1.6. Feeding each
copy from a later net of the tree found no net within 100 um whose edge lands
between release 1.6's earliest sink and the pin's old arrival. Splitting the
registers of lane 1's ``freq`` leaf between its driver and a copy that also
drives the pin found no share that kept both within 35 ps of the earliest
sink.

Result
------

The stage runs in about a minute on 8 threads and gives the same database
each time (run r26). On sign-off's parasitics every SRAM clock pin is within
150 ps at tt, and each listed pin comes earlier at ss than in release 1.6.

.. list-table:: The ten listed pins, release 1.6 against release 1.7, sign-off's parasitics (run r26)
   :header-rows: 1
   :widths: 28 16 16 16

   * - Pin
     - tt (ps)
     - ss (ps)
     - Arrival at ss (ps)
   * - Lane 0 ``cfg`` ``clk1``
     - 156.5 to 55.3
     - 252.3 to 95.2
     - -99.0
   * - Lane 0 ``integ`` ``clk0``
     - 154.9 to 61.2
     - 260.2 to 113.0
     - -97.7
   * - Lane 0 ``prev`` ``clk0``
     - 151.8 to 61.4
     - 254.7 to 113.1
     - -97.4
   * - Lane 1 ``freq`` ``clk0`` (relief)
     - 160.2 to 133.2
     - 269.4 to 227.4
     - -21.9
   * - Lane 1 ``freq`` ``clk1``
     - 152.2 to 60.7
     - 255.7 to 111.9
     - -96.1
   * - Lane 1 ``integ`` ``clk0``
     - 163.4 to 60.0
     - 274.0 to 110.8
     - -104.0
   * - Lane 1 ``integ`` ``clk1``
     - 194.0 to 61.6
     - 328.2 to 113.3
     - -147.7
   * - Lane 1 ``phase`` ``clk0``
     - 158.5 to 62.5
     - 268.3 to 114.9
     - -102.4
   * - Lane 1 ``prev`` ``clk0``
     - 152.9 to 60.7
     - 256.9 to 112.0
     - -100.7
   * - Lane 1 ``prev`` ``clk1``
     - 183.6 to 59.8
     - 306.4 to 110.5
     - -133.9

The other ten pins keep their drivers and figures. The worst of them is
lane 1's ``cfg`` ``clk1`` at 143.6 ps at tt, and none comes more than 0.1 ps
later at ss. Every SRAM clock transition still lies beyond the SRAM view's
tables, which end at 40 ps, so the SRAM's own timing stays an estimate.

Timed with the views' parasitics, which are extracted as sign-off extracts,
the read paths let the falling edge at the SRAMs come 2.207 ns late at ss in
both releases, a high phase of 72.07%, so the 18% to 72% window keeps about
7 ps. The binding read path (lane 0's ``prev`` ``dout1``) has no moved clock.
The router's extraction, which the earlier budget runs read, gives 2.219 ns
and 72.2%. The SRAM input pins' setup tolerances at the moved SRAMs shrink by
up to 134 ps at ss and their hold tolerances grow by up to 99 ps. The timing
model's shortest clock tree path moves 3 ps at ss. Its largest arc change
is the clock-to-output of ``scan_out[5]`` and ``scan_out[6]``, 39.9 ps at ss
by the project's comparison (42.6 ps by the review's, which reads the tables
differently). The last register of ``scan_out[6]`` hangs on clone 18, which
lost lane 1's ``integ`` ``clk1`` and now clocks it 30 ps earlier. The abstract equals release
1.6's byte for byte.

Sign-off gives the same setup (+0.322 ns) and hold (+0.054 ns) as release
1.6, with the flop clock-pin slew down from 145.5 ps to 138.7 ps because the
old drivers lost load, 10 cells added and none removed, resized or moved, and
62 nets rerouted.

Release 1.8, core reset at the ring stations
============================================

Release 1.8 is release 1.7 with ring stations that see a core reset within
15 ns. It keeps release 1.7's function in every other
respect, and its abstract, pins, placement, clock tree, port budgets and SRAM
timing. The change is a metal-only fix on release 1.7's routed database in
``build/stationreset`` (``make stationreset-views``), in the manner of release
1.3: six spare cells connected in the metal and via layers below met5, and
the changed nets routed again.

Cause
-----

A station decides its answer at byte 3 from ``core_running_seen``, the output
of the two-flop synchronizer ``u_running_sync`` in ``ring_crossing_ring``,
which only the ring reset clears. For two to three ``ring_clk`` edges after
``rst_n`` falls, the station still sees the core running. A write is then
answered OK and dropped at byte 7, where the start needs the core up, and a
read of the held word is answered OK with a word fetched before the reset,
because the held word is dropped only one edge after the synchronizer shows
the reset. All three stations share the path. Both outcomes break the
requirement that no port accepts a transfer while the logic behind it is in
reset, which release 1.7's interface met only with an exception for those
edges. Release 1.8 narrows the exception to the 15 ns that the clear takes to
reach the station's registers.

Fix
---

The running synchronizer becomes a reset synchronizer on ``core_running``.
Its two flops are cleared by the ring reset or by the core reset
(``core_rst_n``, the output of the core's ``reset_sync``, which falls with
``rst_n`` at once) (``eco/stationreset_rtl.patch``). ``test_mode`` holds the
core reset off the stations, so that in scan every ring flop takes its reset
from ``ring_rst_n`` alone, as before. The clear is released while
``core_running`` and the first flop are still 0, because ``core_running``
rises at least one ``clk`` edge after the core reset, so the release can meet
a ``ring_clk`` edge without harm, and the rise of ``core_running`` then passes
both flops as before. A station then answers ERROR, drops its held word and
lowers ``req`` at the first ``ring_clk`` edge that the clear reaches in time.

In the routed layout the two flops of each synchronizer take their reset from
the ring reset tree. Each station gets two free cells of release 1.6's spare
set, an ``o21ai_2`` and an ``inv_2``, which make ``ring_reset & (core_reset |
test_mode)`` and drive the reset pins of the two flops
(``flow/station_reset_fix.toml``). The ring reset is taken from the net on the
flops' own reset pins, the core reset from the reset pin of the core side's
``core_running`` register, the nearest sink of the core reset tree, and
``test_mode`` from the nearest of its three loads.

.. list-table:: Spare cells of the fix (Manhattan distances)
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - Station
     - Spare group
     - Inverter to the flops (um)
     - Core reset tap to the gate (um)
     - ``test_mode`` tap to the gate (um)
   * - 0 (global)
     - ``ring_global``
     - 52 and 75
     - 96
     - 337
   * - 1 (lane 0)
     - ``ring_lane0``
     - 97 and 113
     - 84
     - 767
   * - 2 (lane 1)
     - ``grid_1_0``
     - 94 and 105
     - 123
     - 548

Lane 1's station takes the cells of the grid group, which lies nearer to its
synchronizer than its own ring group. ``test_mode`` is static in each mode,
so its long taps carry no timing.

The path from the core reset synchronizer through the core reset tree and the
two gates to the flops' reset pins is a recovery check in ``ring_clk``
launched by ``clk``. ``constraints/station_reset.sdc`` bounds it at one core
period in ``func`` with its reason, as the other crossings between the
clocks, and takes off its removal check, which the release with the flops'
inputs at 0 does not need. The sign-off configuration lists it as a reset
crossing. In ``shift`` the path does not exist, because ``test_mode`` is 1.
A first layout with a multiplexer as the AND gate and no ``test_mode`` term
let ``rst_n``, which the tester drives 20 ns after ``clk`` in ``shift``,
reach the stations' flops, and failed their recovery against the ``shift``
bound between the clocks by 19.8 ns (run r29). The ring reset's path to the
flops gains the two gates' delay inside ``ring_clk``. The gates are in no
scan chain.

The clear reaches a station's registers through the core's reset
synchronizer, the core reset tree, the two gates and the clear of the
synchronizer's second flop, which the sign-off timing does not follow. The
project's own check (``scripts/station_reset_window.tcl``, ``make
stationreset-window``) times that path on sign-off's parasitics, with the
clear arcs taken as timing arcs, from a fall of ``rst_n`` at the port to
every register behind the synchronizer, against the ``ring_clk`` edge at the
port. The interface gives the window as 15 ns: a station sees the reset at
every ``ring_clk`` edge 15 ns or more after ``rst_n`` falls, and may answer
OK or ERROR at an edge within it. The check holds the window to 15 ns at ss.
When the clear meets a ``ring_clk`` edge, the station's registers can take
the two views at that edge. ``held_valid``, ``fetch_pending`` and ``req``
are set right at the next edge, where the station sees the reset. ``answer``,
``word_answer`` and the byte-3 data load only at byte 3 and are not set right.
An OK answer whose word bytes were not substituted would come from ``answer``
taking the old view while ``word_answer`` or ``out_data`` takes the new one.
The layout avoids it by path order alone: the clear reaches ``answer`` first.
The project's own check (``scripts/station_reset_order.tcl``, ``make
stationreset-order``) holds that order at ss and ff. It times both paths
without derates, because they share the clear's route up to the station, and
requires the earliest change at a word register to come after the latest at
``answer`` by a margin that covers a 5% derate on both paths after the
synchronizer (design review R18-5).

The new case ``reset_station`` (``tests/station_reset_cases.py``) sends writes
and reads of a held word to every station, with byte 3 at each ``ring_clk``
edge from three before to three after the fall of a 200 ns core reset, in
sample traffic. It requires OK before the fall and ERROR at every edge
15 ns or more after it, allows either answer at an edge within 15 ns, and
requires every register at its reset value after the sweep. The bench runs it
after ``reset_core`` at 10 ns, where the simulation has no delays and the
station answers ERROR from the first edge after the fall.

Result
------

Sign-off gives SIGNOFF PASS at 10.0 ns with setup +0.322 ns and hold
+0.053 ns, as release 1.7, with no cell added, removed, resized or moved and
25 nets rerouted (run r29). The abstract equals release 1.7's byte for byte.
The core reset's recovery at the stations meets its bound by 2.205 ns at ss.
The window from the fall of ``rst_n`` to the last register of a station that
takes the reset, on sign-off's parasitics with the functional mode's driver,
uncertainty and derates, is:

.. list-table:: Core reset window at the stations (run r29, ns)
   :header-rows: 1

   * - Station
     - ss
     - tt
     - ff
   * - 0 (global)
     - 9.507
     - 5.113
     - 3.345
   * - 1 (lane 0)
     - 12.671
     - 6.769
     - 4.436
   * - 2 (lane 1)
     - 13.284
     - 7.102
     - 4.612

The last register in each station is a bit of ``out_data``, whose byte-3
data depends on the decision. The answer register itself takes the reset
within 10.761 ns at ss. The order check finds the clear at ``answer`` ahead
of every word register by 0.388 ns at ss, against 0.137 ns needed, and by
0.138 ns at ff, against 0.044 ns. The margins are thin, and they rest on the
placement of three gates in each station. The case ``reset_station`` fails on release 1.7's RTL and
passes on release 1.8's RTL and routed netlist.

Releases 1.9 and 1.10, core reset at the stations of both grades
================================================================

Releases 1.9 and 1.10 are the 80 MHz grade (release 1.4) and the 100 MHz
grade (release 1.5) with the station fix of release 1.8. Each is a
metal-only change on its grade's routed database, in ``build/powerreset``
(``make powerreset-views``) and ``build/gradereset`` (``make
gradereset-views``). Releases 1.4 and 1.5 share one RTL, so both take
release 1.8's RTL, with ``eco/stationreset_rtl.patch``, its constraint
(``constraints/station_reset.sdc``) and its crossing entry. The cause and
the fix are those of Release 1.8 above. Each release keeps its grade's
function in every other respect, and its abstract, pins, placement, clock
tree, port budgets and SRAM timing.

Mapping
-------

Each station again takes an ``o21ai_2`` and an ``inv_2`` of the spare group
nearest to its synchronizer (``flow/station_reset_fix_1v9.toml`` and
``flow/station_reset_fix_1v10.toml``). Both grades place release 1.2's spare
plan round their own logic, so the groups and distances differ from release
1.8's. In release 1.10, lane 0's station takes the cells of grid group
``grid_2_1``, which lies nearer than ``ring_lane0``.

In both grades an inverter pair, after one buffer chain in release 1.5,
drives a buffer tree from the port to the test enables of the lane clock
gates, and each station takes ``test_mode`` from the test enable of a lane
clock gate near it. Taps on the branch of the reset bypass multiplexers,
which release 1.8 uses, slow that ``clkbuf_2`` net's edges in release 1.10
to 0.929 ns at ss, past the 0.75 ns slew limit (run r31). Each ``A2`` input of
the six gates reaches the ``test_mode`` port through buffers and exactly two
inverters, with no gate on the way that takes ``scan_en`` (design review
R19-2).

.. list-table:: Spare cells of the fix (Manhattan distances, um)
   :header-rows: 1
   :widths: 10 14 16 20 20 20

   * - Release
     - Station
     - Spare group
     - Inverter to the flops
     - Core reset tap to the gate
     - ``test_mode`` tap to the gate
   * - 1.9
     - 0 (global)
     - ``ring_global``
     - 109 and 92
     - 125
     - 204
   * - 1.9
     - 1 (lane 0)
     - ``ring_lane0``
     - 72 and 79
     - 86
     - 151
   * - 1.9
     - 2 (lane 1)
     - ``ring_lane1``
     - 129 and 130
     - 141
     - 208
   * - 1.10
     - 0 (global)
     - ``ring_global``
     - 141 and 96
     - 154
     - 68
   * - 1.10
     - 1 (lane 0)
     - ``grid_2_1``
     - 89 and 83
     - 103
     - 29
   * - 1.10
     - 2 (lane 1)
     - ``ring_lane1``
     - 156 and 138
     - 152
     - 46

The order of the clear at the answer and word registers depends on the
station logic's own placement, which each grade's layout sets anew. In
release 1.4's layout the clear reaches ``word_answer`` of the lane stations
only 63 and 43 ps after ``answer`` at ss, below the order check's margins of
0.100 and 0.126 ns (run r31). Release 1.9 therefore gives each lane station
a third spare cell, the ``buf_2`` of its group, which is placed 55 and 72 um
from ``word_answer`` and now drives its data input. The buffer delays only
that register's data input, whose setup slack in ``ring_clk`` is tens of ns,
and lengthens its hold path. The global station's word registers come 0.493 ns
after its answer and need no buffer. Release 1.10's order holds without one.

The case ``reset_station`` is made for a 10 ns clock, so release 1.9's bench
runs a second case, ``reset_station_80mhz``, written by the same script. It
has the same 42 trials at 12.5 ns, where a ring period holds four ``clk``
cycles and ``rst_n`` falls 1.2, 13.7, 26.2 or 38.7 ns ahead of the first
ring edge after the fall. Either answer is allowed at that edge for the two
leads under 15 ns. Release 1.10's bench runs ``reset_station`` at 10 ns, as
release 1.8's does. Each sign-off configuration has a fault run that requires
its bench to fail on the grade's own RTL.

Result
------

Both releases pass sign-off at their grade's period, release 1.9 at
12.5 ns with setup +0.619 ns and hold +0.041 ns and release 1.10 at 10.0 ns
with setup +0.397 ns and hold +0.079 ns, as their base releases, with no
cell added, removed, resized or moved (run r31). Release 1.9 uses eight
spares and reroutes 32 nets, release 1.10 six spares and 28 nets.
Each abstract equals its base release's byte for byte. The window from the
fall of ``rst_n`` to the last register of a station that takes the reset,
timed as for release 1.8, is:

.. list-table:: Core reset window at the stations (run r31, ns)
   :header-rows: 1

   * - Station
     - 1.9 ss
     - 1.9 tt
     - 1.9 ff
     - 1.10 ss
     - 1.10 tt
     - 1.10 ff
   * - 0 (global)
     - 9.159
     - 4.819
     - 3.161
     - 10.409
     - 5.554
     - 3.638
   * - 1 (lane 0)
     - 9.269
     - 4.882
     - 3.184
     - 8.519
     - 4.459
     - 2.914
   * - 2 (lane 1)
     - 8.607
     - 4.527
     - 2.969
     - 7.641
     - 4.054
     - 2.631

Every station of the three releases therefore sees the reset within the
interface's 15 ns at ss. The order check finds the clear at ``answer`` ahead
of every word register by at least 0.410 ns at ss and 0.146 ns at ff in
release 1.9, against at most 0.145 and 0.046 ns needed, and by at least
0.392 ns at ss and 0.139 ns at ff in release 1.10, against at most 0.135 and
0.044 ns. ``word_answer`` binds in the lane stations and ``out_data`` in
the global station. The case ``reset_station_80mhz`` fails on release 1.4's
RTL and passes on release 1.9's, and ``reset_station`` fails on release
1.5's RTL and passes on release 1.10's.

Open points
===========

Releases 1.0 to 1.5, 1.9 and 1.10 keep the outline fixed at RTL freeze, with
the pins and the grid, and releases 1.6 to 1.8 the chip's slot. The SRAM read timing, the
SRAM hold figures at ff and the SRAM clock pin loads rest on the macro's typical-only
view and stay estimates through sign-off. The SRAMs' power is their
typical view's plus the specification's 4 mW each (Power).
