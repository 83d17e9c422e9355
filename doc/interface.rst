===========================
Doppler tracker interface
===========================

Ports
=====

All ports are on ``doppler_tracker``. Lane 0 is ``ch0`` in and ``dm0`` out,
lane 1 is ``ch1`` in and ``dm1`` out. Sample data is two's complement.

.. list-table::
   :header-rows: 1
   :widths: 30 8 9 11 8 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 80 MHz (releases 1.4 and 1.9) or 100 MHz (releases 1.5 to 1.8 and 1.10)
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - Ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - south
     - Ring reset, active low
   * - ``ch0_valid``, ``ch1_valid``
     - in
     - 1
     - ``clk``
     - west
     - A sample is present
   * - ``ch0_id``, ``ch1_id``
     - in
     - 8
     - ``clk``
     - west
     - Carrier ID of the sample
   * - ``ch0_i``, ``ch0_q``, ``ch1_i``, ``ch1_q``
     - in
     - 12
     - ``clk``
     - west
     - Sample, signed
   * - ``dm0_valid``, ``dm1_valid``
     - out
     - 1
     - ``clk``
     - east
     - A derotated sample is present
   * - ``dm0_id``, ``dm1_id``
     - out
     - 8
     - ``clk``
     - east
     - Carrier ID of the output sample
   * - ``dm0_i``, ``dm0_q``, ``dm1_i``, ``dm1_q``
     - out
     - 14
     - ``clk``
     - east
     - Derotated sample, signed
   * - ``dm0_lock``, ``dm1_lock``
     - out
     - 1
     - ``clk``
     - east
     - Lock flag of the carrier
   * - ``ring_in_valid``, ``ring_in_sop``
     - in
     - 1
     - ``ring_clk``
     - south
     - A ring byte is present, and it is byte 0 of a packet
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     - Ring byte
   * - ``ring_out_valid``, ``ring_out_sop``
     - out
     - 1
     - ``ring_clk``
     - south
     - As ``ring_in_valid`` and ``ring_in_sop``
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - Ring byte
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - Test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - south
     - Scan chain outputs, tied low in the RTL

Every input is registered beside its pin, and every output comes straight from
a register beside its pin. The ring outputs come from the registers of the last
ring station. Port timing is given in the plan's Clocking section.

The port budgets are fixed in ns and count from the mean clock arrival at the
block's registers, so the block's share shrinks in the faster grade.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Block's share at 80 MHz (12.5 ns)
     - Block's share at 100 MHz (10.0 ns, releases 1.5 to 1.8 and 1.10)
   * - ``ch*`` inputs
     - 5.6 ns
     - 6.9 ns
     - 4.4 ns
   * - ``dm*`` outputs
     - 6.25 ns
     - 6.25 ns
     - 3.75 ns
   * - ``ring_in*``, ``ring_out*``
     - 20 ns of 50 ns
     - 30 ns
     - 30 ns

Every edge count in this document is in ``clk`` cycles and holds in both
grades. Times in ns follow from the grade's period.

Sample stream
=============

At each rising edge of ``clk`` at which ``chK_valid`` is 1, lane K takes
``chK_id``, ``chK_i`` and ``chK_q`` as one sample of carrier ``chK_id``. When
``chK_valid`` is 0 the other inputs are ignored. A lane takes a sample every
cycle and has no back-pressure, so a sample that cannot be processed is
dropped. The order of carriers in the stream is free. A carrier of k slots
normally appears k times in every 256 cycles.

A sample is accepted unless one of the following rows applies. The first row
that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Condition
     - Result
     - ``COLLISIONS``
   * - The core is in reset or in the sweep
     - Dropped
     - Unchanged
   * - The lane is disabled
     - Dropped
     - Unchanged
   * - The carrier is idle (``slots`` = 0 in the ``cfg`` word that the sample
       uses)
     - Dropped
     - Unchanged
   * - An accepted sample of the same carrier was registered 1 to S + 9 edges
       earlier (16 at N = 14)
     - Dropped as a collision
     - Increments, saturating at 0xFFFF

A dropped sample gives no output and no state update, and it does not count as
in flight for later samples. The edge numbers and S are those of the plan's
Pipeline section.

Output stream
=============

An accepted sample registered at edge 0 appears on the ``dm`` ports after edge
S + 4 (11 at N = 14), with ``dmK_valid`` at 1. Output order equals input order
within a lane, and the two lanes are independent.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Content
   * - ``dmK_valid``
     - 1 for exactly one cycle per accepted sample, 0 otherwise
   * - ``dmK_id``
     - The sample's carrier ID
   * - ``dmK_i``, ``dmK_q``
     - The sample derotated by the carrier's NCO phase, with the CORDIC gain
       of about 1.647 (plan, Derotator)
   * - ``dmK_lock``
     - The carrier's lock state before this sample's update, and 0 on a
       restart sample. 1 means that the lock accumulator reached 3072 and has
       not fallen below 1024 since. An unlocked carrier climbs in steps that
       shrink with its ``kp`` (plan, Lock detector), so it needs 96 hits in a
       row for ``kp`` of 5 and below and 96 * 2^(kp - 5) for ``kp`` of 6 to
       10. A locked carrier drops the flag after 32 misses in a row at every
       ``kp``.

Whenever ``dmK_valid`` is 0, ``dmK_id``, ``dmK_i``, ``dmK_q`` and ``dmK_lock``
are all 0. No output is unknown after a reset.

Carriers
========

Every carrier of a lane has a ``cfg`` word (register ``CFG[c]``) and four
state words (plan, State words). After a core reset every carrier is idle with
its state at zero. You start a carrier by writing its ``cfg`` word with a
nonzero ``slots`` field. You restart a carrier from the initial state with a
restart access to ``CFG[c]``, which increments its epoch. The next sample of
the carrier that uses the new epoch is a restart sample. A restart while the
carrier is idle takes effect at its first sample after you activate it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - ``slots``
     - 0 idle. 1 to 8 are the carrier's slot count, and 9 to 15 count as
       active.
   * - [7:4]
     - ``kp``
     - Proportional shift of the phase error. While the carrier is unlocked
       it also sets the lock detector's steps.
   * - [11:8]
     - ``ki``
     - Integral shift of the phase error
   * - [15:12]
     - ``kf``
     - Shift of the FLL assist. The FLL acts while the carrier is unlocked
       and its lock accumulator is below 3072 >> s, about the first 96 hits
       in a row at every ``kp`` (plan, Release 1.3 FLL hand-over). Releases
       1.0 to 1.2 keep it on until the lock.
   * - [23:16]
     - ``m``
     - Beacon scale mantissa, value m/128
   * - [27:24]
     - ``e``
     - Beacon scale exponent, scale (m/128) * 2^(6-e)
   * - [31:28]
     - ``epoch``
     - Restart epoch. Ring writes keep it, and only a restart or the sweep
       changes it.

A ring write of ``CFG[c]`` stores ``{epoch, data[27:0]}``, with the stored
epoch read back by the lane's ``cfg`` controller (a read-modify-write). A
restart stores ``{(epoch + 1) mod 16, word[27:0]}`` of the stored word, and
its data bytes are ignored. Two restarts therefore never cancel, and an
ordinary write never causes or cancels a restart. The 4-bit epoch cancels only
after 16 restarts between two write-backs of the carrier, which the ring cannot
deliver within the 3.2 us period of a one-slot carrier. An idle carrier has no
write-backs, so keep to fewer than 16 restarts while it is idle.

Loop gains
----------

Set ``kp`` and ``ki`` to one of the rows below. The lock detector bounds the
frequency error at which it declares lock only for these rows (damping 0.5 to
1.0 and ``kp`` of 10 and below), and the loop figures were measured for them
(Carrier loop figures, Loop gains). The damping is 2^(3 + ki/2 - kp).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``kp``
     - ``ki`` for damping 0.5, 0.71 and 1.0
     - Hits in a row to lock from A = 0
   * - 3
     - 0
     - 96
   * - 4
     - 0, 1, 2
     - 96
   * - 5
     - 2, 3, 4
     - 96
   * - 6
     - 4, 5, 6
     - 192
   * - 7
     - 6, 7, 8
     - 384
   * - 8
     - 8, 9, 10
     - 768
   * - 9
     - 10, 11, 12
     - 1,536
   * - 10
     - 12, 13, 14
     - 3,072

A carrier's lock accumulator does not record the ``kp`` that built it. If you
change ``kp`` of a carrier that is not locked, write the ``cfg`` word and then
restart the carrier, so that the accumulator starts again from 0. The restart
also sets the FLL going again, since the hand-over level follows ``kp`` too. A
locked carrier keeps the full steps, so its ``kp`` can change without a
restart.

Lane enable
===========

``CTRL.lane0_enable`` and ``CTRL.lane1_enable`` are 1 after a core reset. A
sample registered at edge t is accepted only if the enable was 1 after edges
t, t - 1 and t - 2. When the enable falls at edge f, samples from edge f on are
dropped, the samples already accepted complete with their outputs and
write-backs, and the gate closes at edge f + S + 11 (f + 18). When the enable
rises at edge e, the gate opens at edge e + 1, samples registered at edges e
and e + 1 are dropped, and samples from edge e + 2 on are accepted. No sample
accepted before the disable counts as in flight after the enable, so
re-enabling causes no false collision. You can read and write the lane's
registers and ``cfg`` words while it is disabled. ``STATUS`` shows whether
each gate is open.

Beacon
======

One carrier of either lane is the beacon, named by ``BEACON_SELECT``. While
``CTRL.beacon_enable`` is 1, every other carrier of both lanes is aided by the
beacon rate R (``BEACON_RATE``) times its own scale. The beacon itself gets no
aid, so you must set its ``kp``, ``ki`` and ``kf`` so that it acquires, locks
and follows the Doppler ramp on its own. The plan gives the arithmetic (Loop
filter and NCO, and Beacon estimator). The rate estimate of any carrier, the
beacon included, can be read through the monitor in ``MON_INTEG``.

R is an average of the beacon's rate estimate with a weight of 2^-w, where w
is ``BEACON_SELECT[19:16]``. It takes a new value only after 128 locked
write-backs of the beacon in a row that are not restarts. The plan (Beacon estimator) gives the
arithmetic and the time constants that follow from w.

Every scale is set for the selected beacon (plan, Beacon aiding), so a new
beacon needs new scales. To change the beacon:

#. Clear ``CTRL.beacon_enable``.
#. Write ``BEACON_SELECT``, and write m = 0 in ``CFG[c]`` of every aided
   carrier.
#. Set ``CTRL.beacon_enable``.
#. Wait until ``BEACON_RATE`` is nonzero, which is the new beacon's first
   publication, and then for 8 * 2^w further write-backs of the beacon
   (105 ms for a one-slot beacon at w = 12 at 80 MHz, 84 ms at 100 MHz). Then write the new scales (the
   ``m`` and ``e`` fields of ``CFG[c]``).

The carriers run unaided while ``beacon_enable`` is 0. The write of
``BEACON_SELECT`` clears R, so the carriers also run unaided after the set
until the new beacon publishes its first value, at its 128th qualified
write-back. That first value is one rate estimate taken alone, up to a few
hundred times the true rate, and R settles to its average only with the time
constant of 2^w write-backs. Step 4 keeps the carriers unaided until then. The
same wait applies after a core reset, before the first scales are written
(Carrier loop figures, Faults).

Register ring
=============

Byte stream
-----------

The ring carries bytes on ``ring_clk``. A byte is present at a rising edge at
which ``ring_in_valid`` is 1, and ``ring_in_sop`` marks byte 0 of a packet.
Bytes of one packet can have cycles without a byte between them. The three
stations are chained as ``ring_in``, station 0 (global), station 1 (lane 0),
station 2 (lane 1), ``ring_out``. Each station registers every byte and passes
it on, so every byte, its valid and its sop leave on ``ring_out`` 3
``ring_clk`` cycles after they arrive. A station replaces bytes only in packets
addressed to it.

Packet
------

A packet is 8 bytes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - [7:6] station (0 global, 1 lane 0, 2 lane 1, 3 none), [5:4] op (0 read,
       1 write, 2 restart, 3 reserved), [3:0] 0
   * - 1
     - Register address [15:8]
   * - 2
     - Register address [7:0]
   * - 3 to 6
     - Data [31:24] to [7:0]. Write data, or 0 from the sender of a read. An OK
       answer to a read carries the word here.
   * - 7
     - Status. The sender sends 0x00 and the addressed station writes 0x01 OK,
       0x02 RETRY or 0x03 ERROR.

The addressed station decides its answer when byte 3 arrives and commits the
action (the start of a write, a restart or a fetch, and the drop of a held word)
when byte 7 passes. It replaces byte 7 with the status, and bytes 3 to 6 with
the word for an OK read. Every other byte passes unchanged. A packet for
station 3 passes with status 0x00. A write, restart or fetch starts at byte 7
only if the station still sees the core running and the sweep done. Otherwise
it is dropped, even after an OK answer.

A packet cut short by a new sop passes on unanswered and nothing is done, and
the new sop starts a new packet. An OK read cut short still carries the word
in those of bytes 3 to 6 that passed before the cut. Bytes after byte 7 and
before the next sop pass unchanged and are ignored.

Answers
-------

The first row that applies gives the answer.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Access
     - Answer
   * - Reserved op, nonzero byte 0 bits [3:0], unknown address, write or
       restart of a read-only register, or restart of anything but a lane
       station's ``CFG[c]``
     - ERROR
   * - Any access while the station sees the core in reset
     - ERROR
   * - Any access while the station sees the sweep running
     - RETRY
   * - Read of the address of the held word
     - OK with the word, and the held word is dropped
   * - Write or restart while the crossing is busy
     - RETRY
   * - Write or restart, crossing idle
     - OK. The access is done later, and the held word is dropped.
   * - Read while a word of another address is held
     - RETRY, with no fetch
   * - Read with no word held, crossing idle
     - RETRY, and a fetch of the address starts
   * - Read with no word held, crossing busy
     - RETRY

A station holds at most one fetched word, tagged with its 16-bit address. You
read a register by repeating the read until it answers OK. Reads of two or
more addresses in rotation are each served in turn, so none shuts the others
out.

The held word is dropped, and a pending fetch is abandoned with its answer
discarded, in these cases:

* an OK read of it, when byte 7 passes (an OK read cut short keeps the
  word),
* a write or restart that the station accepts (byte 7 passes),
* 1,024 ``ring_clk`` cycles after the word arrived (a held word only),
* the station sees the core in reset or in the sweep (``core_running`` or
  ``core_ready`` low),
* a ring reset.

A read is therefore never answered with a word fetched before a later write,
before a core reset, or more than 1,024 cycles earlier. The word arrives a few
``ring_clk`` cycles after byte 7 of the fetching read, and the crossing's
latency is not fixed.

Register map
============

Global station (station 0)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``CTRL``
     - RW
     - [0] ``lane0_enable``, [1] ``lane1_enable``, [2] ``beacon_enable``.
       Reset 0x3.
   * - 0x0001
     - ``BEACON_SELECT``
     - RW
     - [19:16] w, averaging shift of the beacon estimator. [8] lane,
       [7:0] carrier of the beacon. Reset 0x000C0000 (w = 12). A write
       restarts the average, throws the candidate away and clears R.
   * - 0x0002
     - ``BEACON_RATE``
     - RO
     - [26:0] R, the published beacon rate, signed, in 2^-40 cycle per
       sample per beacon sample. [31:27] repeat bit 26. Reset 0.
   * - 0x0003
     - ``STATUS``
     - RO
     - [0] sweep done, [1] lane 0 gate open, [2] lane 1 gate open

Lane stations (station 1 for lane 0, station 2 for lane 1)
----------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000 to 0x00FF
     - ``CFG[c]``
     - RW, restart
     - ``cfg`` word of carrier c (Carriers). Reset 0.
   * - 0x0100
     - ``COLLISIONS``
     - RO, a write clears
     - [15:0] collision count, saturating. Reset 0.
   * - 0x0101
     - ``MON_SELECT``
     - RW
     - [7:0] carrier whose write-backs the monitor copies. Reset 0.
   * - 0x0102
     - ``MON_STATUS``
     - RO
     - [8] valid, [7:0] ``MON_SELECT``
   * - 0x0103
     - ``MON_PHASE``
     - RO
     - P' of the last copied write-back
   * - 0x0104
     - ``MON_FREQ``
     - RO
     - F' of the last copied write-back
   * - 0x0105
     - ``MON_INTEG``
     - RO
     - ``integ`` word of the last copied write-back. [31:28] epoch seen,
       [27] lock', [26:0] Rc', the carrier's rate estimate in 2^-40 cycle
       per sample per sample.
   * - 0x0106
     - ``MON_PREV``
     - RO
     - ``prev`` word of the last copied write-back. [31:20] the lock
       accumulator A', [19:10] and [9:0] the derotated sample's Q and I
       divided by 16. A counts in the steps of the carrier's ``kp``.

A write to ``COLLISIONS`` is accepted, whatever its data, and clears the
count. A restart of it gets ERROR. Every other address of a station is unknown
and gets ERROR. Register bits that the tables do not name read as 0, and
writes to them are ignored.
Note that every access gets RETRY during the sweep, so a ``STATUS`` read that
answers OK shows bit 0 set.

Monitor
-------

``lane_monitor`` copies, at each write-back of the selected carrier (plan,
Pipeline, edge S + 10), the new phase, the new frequency F', and the
``integ`` and ``prev`` words, and sets ``MON_STATUS.valid``. Restart samples
are write-backs too. A write to
``MON_SELECT`` clears ``valid``, and a core reset clears it. From the edge at
which ``MON_SELECT`` is written, ``valid`` is 1 only after a copy of a
write-back of the newly selected carrier, so a set ``valid`` flag guarantees
that the ``MON`` words belong to the carrier in ``MON_STATUS[7:0]``.

Each ``MON`` word is fetched by its own read, and the carrier can write back
between two reads, so the words of a set can come from different write-backs
of the same carrier. The monitor holds its last copy while the lane is disabled
or the carrier is idle.

Crossing
========

Each station has its own crossing between ``ring_clk`` and ``clk``. It is a
four-phase request and acknowledge through ``sync_2ff`` synchronizers.

#. At byte 7 of an accepted write, restart or fetch, the ring side loads the
   op, address and data into registers without reset and raises ``req``.
#. The core side sees ``req`` through its synchronizer and takes the access
   only at a rising edge of the synchronized ``req``. It captures op, address
   and data then.
#. The core side carries the access out and raises ``ack``, with any read data
   in a register without reset that is stable while ``ack`` is high.
#. The ring side sees ``ack`` through its synchronizer. For a fetch it stores
   the read data as the held word with its address. It lowers ``req``.
#. The core side sees ``req`` low and lowers ``ack``.
#. The ring side sees ``ack`` low, and the crossing is idle again.

The crossing is busy from step 1 to step 6. The ring side keeps the op,
address and data stable while ``req`` is high, and the core side keeps the read
data stable while ``ack`` is high.

Each handshake flop is reset asynchronously by its own domain's reset. The ring
side's ``core_running`` synchronizer is cleared by the ring reset, and by the
core reset while ``test_mode`` is 0. Its clear is released while
``core_running`` is still 0, and the rise of ``core_running`` then passes both
of its ``ring_clk`` flops. Each side sees the other domain only through
synchronizers. The core side passes two states to the ring side:
``core_running`` (0 in core reset) and ``core_ready`` (the sweep is done). A
lane station takes ``core_ready`` from its own lane's sweep, and the global
station and ``STATUS[0]`` from both lanes' sweeps. The core side's ``req``
synchronizer and its flop that holds the previous ``req`` both reset to 1, so a
request that is still high after a core reset shows no rising edge and is never
taken. The ring side's ``ack`` synchronizer resets to 1, so after a ring reset
the station waits until it sees ``ack`` low before it raises a new request.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A sample of a carrier still in flight
     - Dropped as a collision (Sample stream). This also covers a read and a
       write-back of one address at the same edge, which the collision window
       excludes.
   * - A sample of an idle carrier
     - Dropped without counting
   * - ``cfg`` port 0 writes carrier c at the edge at which port 1 captures
       the read address of a sample of c (edge 1)
     - The sample uses the newly written word (the bypass). For a ring write
       or restart this is the merged word with its kept or incremented epoch.
   * - ``cfg`` port 0 writes carrier c after edge 1 of a sample of c
     - The word takes effect from the carrier's next sample. Seen from the
       ports, a sample uses either the whole old word or the whole new word.
   * - Sweep, ring write, ring read and restart on one ``cfg`` port 0
     - Served one at a time by the ``cfg`` controller, the sweep first. A
       station has at most one access in flight, and accesses get RETRY during
       the sweep.
   * - A ring read of a carrier's state at full load
     - Served from ``lane_monitor``, never from a state SRAM port
   * - ``MON_SELECT`` written at the edge of a write-back of the newly or
       previously selected carrier
     - The selection wins. The write-back is not copied, and ``valid`` is 0
       after the edge.
   * - ``COLLISIONS`` cleared at the edge of a collision
     - The clear wins. The counter reads 0 afterwards.
   * - The beacon carrier is restarted or unlocked, or ``beacon_enable`` is 0
     - R and the average hold, and the candidate is thrown away. The next
       qualified write-back (locked as read and after the sample, and not a
       restart) updates the average and takes it as the new candidate. R
       takes that candidate at the 128th qualified write-back, counting that
       one, if no unqualified write-back, ``BEACON_SELECT`` write or
       ``beacon_enable`` at 0 comes between.
   * - The beacon carrier is reselected (any write of ``BEACON_SELECT``)
     - R is cleared to 0, the candidate is thrown away and the average starts
       again from the next qualified write-back's Rc'.
   * - ``BEACON_SELECT`` written during a sample of the newly or previously
       selected carrier (edges as in the plan's Pipeline)
     - The estimator takes the selection after edge S + 8 of the sample. A
       write at edge S + 9 or S + 10 makes it ignore that write-back, so a
       candidate due at it is not published. Every write restarts the
       average and clears R, a write that changes only w included.
   * - ``beacon_enable`` set or cleared during a sample of the selected
       carrier
     - The estimator takes the write-back only if ``beacon_enable`` is 1
       after edges S + 8 and S + 9 of the sample. A clear at edge S + 10 still
       lets it take the write-back, and a set at edge S + 9 or later does not.
       A candidate taken before a clear is never published at a later
       write-back.
   * - R, ``beacon_enable`` or ``BEACON_SELECT`` change during a sample
     - The aid of the sample uses all three as they stand after its edge 3.
       A sample whose carrier becomes the beacon after its edge 3 is still
       aided, and one whose carrier stops being the beacon then is not.
   * - Two stations accessed in turn
     - Independent, because each station has its own crossing and registers
   * - Two reads of different addresses at one station
     - One held word. The second read gets RETRY without a fetch until the
       first has been answered or its word is dropped.
   * - A write after a read, at one station
     - The write gets RETRY while the crossing is busy. When accepted it drops
       the held word, so a later read fetches the new value.
   * - A lane is disabled
     - New samples are dropped at once, accepted ones complete, then the gate
       closes (Lane enable).

Resets
======

Both resets are active low, asserted asynchronously and released through a
``reset_sync`` of two flops in their own domain. Both clocks must run during
either reset. ``test_mode`` must be 0 in ``func``, because it bypasses both
reset synchronizers.

Core reset alone
----------------

``rst_n`` clears the ``clk`` domain at once. The pipelines empty, every
``dm`` output goes to 0, the SRAM read registers clear, and ``CTRL``,
``BEACON_SELECT``, R, ``COLLISIONS`` and ``MON_SELECT`` take their reset
values with the monitor invalid. The beacon estimator's average, count and
candidate clear with R. Both lanes' clock gates are held open.

After release each lane writes 0 to every address of its five SRAMs, one
address per cycle for 256 cycles (the sweep), so every carrier is idle with its
state at zero. Count ``clk`` rising edges from the first one at which
``rst_n`` is sampled high. The synchronized reset ends at edge 2, the sweep
runs for the 256 edges 3 to 258, and the sweep is done from edge 259. Samples
registered up to edge 258 are ignored, and samples registered from edge 259 on
are handled as in Sample stream. ``dm*_valid`` stays 0 through the reset and
the sweep.

The ring keeps running. In every offered release (1.8, 1.9 and 1.10) each
station sees the core reset at every ``ring_clk`` edge that comes 15 ns or
more after ``rst_n`` falls, because the clear takes up to that long to reach
its registers. An edge less than 15 ns
after the fall can still see the core running, so an access whose byte 3
comes at that edge gets OK or ERROR, and either is correct. An ERROR answer
to a read of the held word at such an edge can still carry all or part of
the word in bytes 3 to 6, because the station's word registers can take the
clear later than its answer register. From the first
edge that sees the reset the station answers ERROR to any access. At that
edge it also drops its held word and any pending fetch and lowers ``req``. It sees the core in reset until two ``ring_clk`` edges
after ``core_running`` rises again, and then answers RETRY until it sees the
sweep done. A station therefore never answers OK, and never serves a held
word, at an edge 15 ns or more after ``rst_n`` falls. An access that the
station accepted before it saw the reset is carried out before the reset or
not at all, and never after the sweep.

Ring reset alone
----------------

``ring_rst_n`` clears the ``ring_clk`` domain at once. The stations empty,
bytes in them are lost, ``ring_out_valid``, ``ring_out_sop`` and
``ring_out_data`` go to 0, and every held word and pending fetch is dropped.
The core keeps running with its configuration and state. An access that the
core side had already taken completes once with its own data, and its answer
is discarded. An access that it had not taken is carried out once or not at
all.

Count ``ring_clk`` rising edges from the first one at which ``ring_rst_n`` is
sampled high. Bytes at edges 1 and 2 are ignored and not passed on, and bytes
from edge 3 on are taken. A packet whose byte 0 is ignored passes on
unanswered. After the release a station gives RETRY to writes,
restarts and fetches until it has seen ``ack`` low.

Both resets
-----------

When both resets are asserted together, each domain behaves as above, in
either order of release. After the sweep every ``cfg`` word is 0 whatever
access was in flight.

No transfer in reset
--------------------

No port accepts a transfer while the logic behind it is in reset. The ``ch``
ports are ignored in core reset and in the sweep, ``ring_in`` is ignored in
ring reset, and a ring access to a core in reset gets ERROR. The one
allowance is the 15 ns that the core reset takes to reach a station's
registers in releases 1.8 to 1.10. An access whose byte 3 comes within them meets the reset and can
still get OK, or ERROR with the held word in its data bytes (Core reset
alone).

Minimum lengths
---------------

Each reset must stay asserted for at least four ``ring_clk`` periods (200 ns),
alone or together.

``rst_n`` clears the ``clk`` domain at once and, in releases 1.8 to 1.10,
every station's ``core_running`` synchronizer within 15 ns, and the
synchronizer shows the core running again only two ``ring_clk`` edges after
``core_running`` rises. A
station therefore sees even a short core reset at its first ``ring_clk`` edge
15 ns or more after the assertion, and lowers ``req`` and drops its held word
there, before it can see the core running again. A request that is still high when
the core leaves reset is never taken, because the core side's ``req``
synchronizer and previous-``req`` flop reset to 1 and see no rising edge. The
station raises no new request until it sees the sweep done. Nothing in the
stations or the crossings therefore needs ``rst_n`` to last a number of clock
periods.

``ring_rst_n`` lowers ``req`` at once. The core side sees it fall within three
``clk`` periods (37.5 ns at 80 MHz, 30 ns at 100 MHz), which is before the
ring side's reset synchronizer releases, at least one ``ring_clk`` period
after ``ring_rst_n`` rises. The ring side then waits for ``ack`` to fall
before it raises a new request. A ring reset therefore needs no length of its
own either, and the 200 ns covers both resets with margin.
The sweep adds 256 ``clk`` cycles (3.2 us at 80 MHz, 2.56 us at 100 MHz) after ``rst_n`` is released, and
the block accepts samples and register accesses only after it.
