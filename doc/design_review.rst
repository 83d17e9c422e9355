====================
Design review result
====================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it and recomputing its budgets. Every finding below has
a failing case. DR-1 to DR-11 come from the review of the first plan and
DR-12 to DR-16 from the review of the changed plan, and the plan and the
interface were changed to fix them. DR-17 to DR-21 come from the review of two
later changes to the beacon estimator (differencing the applied frequency G',
and the write-back announced at edge S + 8). Their failing cases describe that
design, with figures for a one-slot beacon at 1 kHz/s, for which R should
settle at 11,259. Their fixes replace the differencing estimator with a rate
estimate that every carrier keeps in its ``integ`` word, and R becomes a copy
of the beacon's estimate. DR-22 to DR-24 come from the review of that second
loop filter, in which F is the integrator and R copies the beacon's Rc'. Their
figures are for a one-slot beacon with kp = 5, ki = 3 and kf = 4 at amplitude
800 on a ramp of 1 kHz/s, with noise of 80 (17 dB SNR) or 250 (7 dB) rms per
rail. Their fixes keep the second loop filter and make R a rounded average of
the beacon's Rc', published only after 128 qualified write-backs in a row.
DR-25 to DR-33 come from the review of the change of release 1.1, which
scales the lock detector's steps with the carrier's kp. The reviewer had the
requirements, the plan, the interface and the proposed change, and worked the
loop cases on a model of the plan's arithmetic written for the review. The
proposal used s = kp - 6 for every sample. The figures are for one slot.
DR-34 to DR-40 come from the review of the spare plan of release 1.2. The
reviewer had the requirements, the specification and the spare plan, and
worked the cases on the first trial layout of run r14, whose groups sat at the
centre of each unit's registers. DR-41 to DR-43 come from the review of
release 1.3's fix. The reviewer had the requirements, the specification with
the fix, the mapping, release 1.2's spare map and netlists, and the routed
fix of run r17, and evaluated the routed gate network for every A and s.
P-1 to P-5 come from the review of the order for release 1.4 (power
recovery), which had the requirements, the order, the plan's clock section
and the locked limits, and were fixed in the order before the plan was
written. R14-1 to R14-5 come from the review of release 1.4's plan, which had
the requirements, the specification with the breakdown and the measures, the
patch and its RTL, the clock tree script and the first layouts of run r19.
S-1 to S-5 come from the review of the order for release 1.5 (the 100 MHz
grade), before the plan was written, and R15-1 to R15-7 from the review of
release 1.5's plan, which had the requirements, the specification with the
plan's Release 1.5 section, the RTL and the routed layout of run r20.

C-1 to C-5 come from the review of the order for release 1.6 (the compact
100 MHz grade), before the flow changed, and R16-1 to R16-7 from the review of
release 1.6's plan, which had the requirements, the specification with the
plan's Release 1.6 section, the floorplan study of run r22 and the routed
layout of run r22.

E-1 to E-5 come from the review of the order for release 1.7 (drivers of
their own for the SRAM clock pins), before the plan was written, and R17-1
onward from the review of release 1.7's plan, which had the requirements, the
specification with the plan's Release 1.7 section, release 1.6's routed
layout with the sign-off reports of run r23, and the first and the final
routed layouts of the fix (run r26). R18-1 to R18-4 come from the review of
release 1.8's plan, which had the requirements, the specification with the
plan's Release 1.8 section, the interface, the patch, the mapping, the
constraint file, the sign-off configuration, the new case and the routed fix
with the first sign-off run of run r29. R18-5 to R18-8 come from a second
review of the final fix, with the same documents and the final layout and
sign-off of run r29. R19-1 to R19-7 come from the review of releases 1.9 and
1.10, which had the requirements, the specification with the plan's section
on those releases, the interface, the mappings, the constraint file, the
sign-off configurations, the cases and the routed databases of both grades
before and after the fix, while the final layouts' sign-off of run r31 ran.

The last column names what covers each finding: a testbench run by its
``+test`` name, with the step of the run where it matters, or a flow run whose
record is in ``runs/``. The column says what exercises the case, not that it
passes.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A lane disabled at full load freezes ``dm_valid`` high, so the
       demodulator takes one sample many times. The frozen samples leave late
       after reopening and block legal samples as collisions. A lane gated
       through reset is never swept.
     - high
     - ``dm*_valid`` and every strobe that ungated logic reads run on the
       ungated clock. A disabled lane drops new samples, drains, then closes
       its gate, and reopens empty. The gate is held open in reset and the
       sweep.
     - ``gate`` (disable lane 0 at full load, reset with lane 1 off, test
       mode), ``reset_core`` (reset in traffic)
   * - DR-2
     - A core reset during a ``cfg`` write lets the write happen after the
       sweep, twice or not at all. A ring reset clears the held address and
       data after the core has sampled the request, so carrier 0 is
       overwritten with zero.
     - high
     - Address, data and read-data registers have no reset and stay stable
       through the handshake. The core side takes a request only at its rising
       edge. Each reset lasts at least 200 ns. An access in flight is done once
       with its own data or not at all.
     - ``reset_transfer`` (resets at each of 56 offsets of a ``CFG`` write,
       and ring resets during a restart), ``reset_ring``
   * - DR-3
     - Reads of two addresses in alternation discard each other's word and get
       RETRY forever. A polled counter returns one stale word. A read after a
       write returns the old word. During a core reset every access gets RETRY
       with no end.
     - high
     - One held word per station, tagged with its address, answers exactly one
       read. A read of another address gets RETRY without a fetch. An accepted
       write and a 1,024-cycle time-out drop the word. Accesses in core reset
       get ERROR.
     - ``ring`` and ring with gaps (read after write, interleaved reads,
       time-out, counter polls), ``reset_core`` (errors in reset)
   * - DR-4
     - An 18-bit CORDIC iteration takes about 3.4 ns at ss, so three a stage
       miss the 10.1 ns of logic. Two a stage with the phase error taken from
       the derotated sample make the loop 20 cycles at N = 14 and 22 at 16.
     - high
     - The phase error comes from a vectoring CORDIC on the raw sample beside
       the derotator, less the stored phase. Two iterations a stage give a
       spacing of 17 cycles at N = 14.
     - ``loop`` (spacings 1 to 24, ``FIGURE loop_cycles``), and setup at ss
       in the first synthesis run and the first placement run
   * - DR-5
     - met4 straps over the band and channels only leave the ring-station
       corner, the gaps and the east strip (about 0.78 mm2 of rows) without a
       path from met1 to met5.
     - high
     - met4 straps cover every region that has rows.
     - The grid of the first placement run, and the static IR drop check of
       the first routed run
   * - DR-6
     - At full load every state SRAM reads and writes every cycle, so a ring
       read of a carrier's state never finds a free port and the lane's
       crossing stays busy.
     - medium
     - ``lane_monitor`` copies the write-back of one selected carrier into
       registers that the ring reads.
     - ``monitor`` (monitor reads at full load)
   * - DR-7
     - The SRAM model drives its read port unknown after a cycle without a
       read, so ``dm*_lock`` is unknown after reset.
     - medium
     - The read registers load only after a read and reset to zero. The
       ``dm`` data outputs are zero while ``dm*_valid`` is low.
     - ``reset_core``, ``gate`` (swept state), and the four-state reset
       simulation
   * - DR-8
     - Restarting or unlocking the beacon steps its frequency, which reads as
       a rate many times a real one and drives every aided carrier.
     - medium
     - The estimator takes only locked, non-restart updates of the selected
       carrier and holds R otherwise.
     - ``beacon`` (unlock, restart, reselect)
   * - DR-9
     - Two restarts of a one-slot carrier within its 3.2 us period toggle a
       one-bit epoch back, and the carrier never restarts.
     - medium
     - A 4-bit epoch, incremented by the ``cfg`` controller in a
       read-modify-write.
     - ``collide`` (restarts), ``ring`` (restart)
   * - DR-10
     - The far clock route (about 3.2 mm) with one gate at the lane centroid
       and 500 um segments comes to about 3.4 ns against the 3.5 ns cap.
     - medium
     - The lane gate is cloned into the leaf clusters, and trunks are
       ``clkbuf_16`` about 1 mm apart on double-width met3 and met4. The plan
       is at most 3.0 ns.
     - The clock report of the first routed run (insertion and skew at ss,
       SRAM clock pins included)
   * - DR-11
     - A ``buf_16`` with 10 um of wire gives 0.048 ns at an SRAM address pin
       against its 0.04 ns limit. The macro's view measures the limit from 10%
       to 90% and the cells' tables from 20% to 80%, so even an ``inv_16``
       alone gives 0.042 ns to 0.065 ns.
     - medium
     - A chain of ``buf_4``, ``inv_16`` and ``clkinv_16`` is placed within
       30 um of each address pin, 160 pins in all. The 40 ``wmask0`` pins are
       tied high in the wrapper and need no driver. A pin measured to miss is
       listed with its reason.
     - The SRAM pin slew of the first placement run, and the slew check of the
       first routed run
   * - DR-12
     - A reset of one domain asynchronously clears the handshake flops of the
       other domain while its clock runs, so the release there is not
       synchronous and a half-taken request can be lost or taken twice.
     - high
     - Each handshake flop is reset only by its own domain's reset, and each
       side sees the other domain only through synchronizers
       (``core_running``, ``core_ready``, ``req`` and ``ack``).
     - ``reset_transfer``, ``reset_ring``, ``reset_core`` (reset in traffic)
   * - DR-13
     - The beacon rate had no time unit. A Doppler rate of 1 kHz/s on an
       eight-slot carrier (2.5 Msps) changes its frequency by 1.6e-10 cycle
       per sample at each sample, less than the frequency LSB of 2^-32 cycle
       per sample, so the aid rounds away.
     - high
     - R is in 2^-40 cycle per sample per beacon sample. A scale of mantissa
       and exponent covers 1/64 to 64, into which software folds the squared
       slot ratio. The frequency word has 4 bits below the phase LSB.
     - ``beacon`` (acquire, aiding off and on)
   * - DR-14
     - An ordinary ``cfg`` write carried the epoch in its data, so it could
       cancel a pending restart or cause one.
     - high
     - A ring write keeps the stored epoch (read-modify-write). Only a
       restart and the sweep change it, and the bypass carries the merged
       word.
     - ``collide`` (cfg bypass, restarts, writes keep the epoch)
   * - DR-15
     - After a new monitor selection, a read returned the previous carrier's
       state.
     - medium
     - ``MON_STATUS`` has a valid flag, cleared by the selection and set at the
       selected carrier's first write-back, and the carrier number.
     - ``monitor`` (new selection)
   * - DR-16
     - A word fetched before a core reset was returned after it.
     - medium
     - Every station drops its held word and any pending fetch when it sees
       the core reset through its synchronizer.
     - ``reset_core`` (held word)
   * - DR-17
     - A beacon aided by its own rate at scale 1 closes a third integrator.
       Its aid is the previous R, so d - R is 16 times the integrator step and
       R integrates the phase error with gain 2^(-12-ki) instead of smoothing
       the rate. The loop is unstable for kp of 5 or more at every ki, and kp
       = 4 is marginal. At kp = 5 and ki = 3, R swings between -8,259,364 and
       8,260,816 with a period of about 232 beacon samples. The beacon's phase
       error stays under 3.4 degrees, so it stays locked and every update is
       taken. Any beacon scale above 1 is unstable whatever the gains.
     - high
     - The beacon carrier is never aided, whatever its scale, so R no longer
       feeds back into the beacon. This replaces the suggested rule on the
       beacon's scale and kp. The interface instead requires the beacon's
       gains to let it lock and track on its own.
     - ``beacon`` (beacon at scale 1 and above 1, with kp 3 and kp 5, which
       must get no aid)
   * - DR-18
     - A locked beacon at scale 0 holds every frequency change since its lock
       in the 27-bit integrator, which spans +-2^-10 cycle per sample
       (+-305 Hz at one slot). The integrator saturates 0.305 s after lock.
       The step then reads 0 and R falls from 11,249 to 0 within 111 samples,
       while the beacon stays locked for another 0.72 s. Every aided carrier
       loses its aid in that time.
     - high
     - The PLL integrator is removed. The integral path accumulates in F,
       which spans +-1/32 cycle per sample, so a locked carrier tracks over
       the whole range of F. This replaces the suggestion to treat a
       write-back with the integrator at a limit as unlocked.
     - ``beacon`` (unaided beacon on a ramp past +-2^-10 cycle per sample
       from its lock)
   * - DR-19
     - The 24-bit limits of d and R clip the beacon's response to a phase
       step, and the aided carriers keep what was clipped, because their
       frequency sums R. The beacon is 2 kHz off (kp = 5, ki = 3, scale 0),
       and its lane is disabled for 10 or 40 beacon samples. It returns with
       up to 0.24 cycle of phase error and stays locked, and d saturates. Once
       R has settled, every aided carrier keeps a frequency error of -108 Hz
       or +256 Hz, the latter 84% of a one-slot integrator's range. With
       3.6 degrees rms of phase jitter at ki = 3, R averages 10,451.
     - high
     - Rc, its step d4 and R are 27 bits wide and saturate, where the
       suggestion was 32 bits, because Rc shares the ``integ`` word with the
       lock state and the epoch. The aid multiply is 27 by 8 bits. At ki = 3
       the step still saturates for a phase error above 1/8 cycle, and the
       frozen RTL keeps this. Measured on the model at w = 12 with the beacon
       at 17 dB, a phase step of 90 degrees keeps the beacon locked and
       changes R by up to -479,000 (43 kHz/s) for one publication. The clipped
       part leaves 113,000 to 149,000 in the average 5 ms later, and the
       average is back within 10% of the rate after 65 to 69 ms. A lane gap of
       40 beacon samples at 2.2 kHz does the same (up to -458,000, back after
       61 ms). Every aided carrier takes this as a rate error at its scale. A
       one-slot carrier at scale 1 with kp = 8 and ki = 9 peaked at 8.2
       degrees and at 15.6 degrees with the beacon at 7 dB, and no aided
       carrier lost lock or slipped.
     - ``beacon`` (beacon lane disabled for 10 and 40 beacon samples, beacon
       with phase jitter). The figures come from
       ``model/loop_figures.py --case step`` (steps of 90 and 43 degrees and
       gaps of 10 and 40 samples at 17 and 7 dB, each against a run without
       the event on the same noise).
   * - DR-20
     - The update step and the aid both round toward minus infinity. R
       settles at 11,249, and an eight-slot carrier at scale 1/64 gets an aid
       of 10 LSB (2^-36 cycle per sample) against the 10.995 that it needs.
       Its integrator takes the rest, about one LSB a sample (91 Hz/s), and
       reaches its limit after 27 s. With a jittering R the mean shortfall is
       still half an LSB, and the limit is reached after 54 s.
     - medium
     - As suggested, the aid and the rate update are rounded to nearest, with
       halves rounded up, by adding half an LSB before each shift. The update
       is now that of Rc, and R copies the beacon's Rc'. A remaining shortfall
       goes into F, which has no limit short of the tracking range.
     - ``beacon`` (aid and frequency slope of an eight-slot carrier at scale
       1/64 over 4,096 of its samples)
   * - DR-21
     - The plan does not say at which edge the aid reads ``beacon_enable``,
       nor what a set of ``beacon_enable`` at edge S + 9 or S + 10 of a beacon
       sample does. A clear at edge t meets an aided sample registered at
       t - 5, whose edge 3 is before t and whose loop filter is after it. Its
       F' differs by the whole aid (703 LSB at scale 1), and the model cannot
       predict which.
     - low
     - As suggested, the aid reads ``beacon_enable`` together with R after
       edge 3 of the sample, and ``BEACON_SELECT`` too, because it decides
       whether the sample is the beacon's. The interface gives the outcome of
       a set or clear of ``beacon_enable`` and a write of ``BEACON_SELECT`` at
       each edge of a beacon sample.
     - ``beacon`` (``beacon_enable`` cleared and set, and ``BEACON_SELECT``
       written, at each edge of an aided sample and of a beacon sample)

   * - DR-22
     - Rc averages d over only 16 samples, so R carries the beacon's loop noise
       and transients to every aided carrier. At 7 dB SNR R has a standard
       deviation of 4.4e6 about 11,259. An aided one-slot carrier at scale 1
       with kp = 8 and ki = 9 then has 5.6 degrees rms of NCO error, against
       0.5 degrees unaided and 0.3 degrees with an exact aid. A beacon phase
       step of 0.12 cycle clips nothing and keeps the beacon locked, yet R
       reaches 3.1e7. That unlocks the same carrier (30 degrees) and a
       carrier at scale 8 with kp = 5 and ki = 3 (64 degrees).
     - high
     - As suggested, the estimator averages Rc' with a weight of 2^-w in a
       43-bit accumulator with 16 fraction bits, so the rounding leaves no
       dead band, and a reselection restarts the average. w is
       ``BEACON_SELECT[19:16]``, 0 to 15 with reset value 12, where the
       suggestion was 8 to 16. As suggested, only a reselection restarts the
       average. Measured on the model with the beacon at 7 dB, R has a
       standard deviation of 24,000 to 37,000 at w = 12 and 7,300 to 9,800 at
       w = 14, about 2^(4 - w) times the beacon's frequency jitter. The
       carrier at scale 1 with kp = 8 and ki = 9 then has 1.6 to 1.8 degrees
       rms at w = 12, 0.55 to 0.66 at w = 14, 0.56 to 0.60 unaided and 0.29 to
       0.34 with an exact aid, so the review's 0.6 degrees at w = 14 holds and
       w = 12 is worse than no aid. After the phase step of 0.12 cycle at
       w = 12, R changes by up to 293,000 and neither carrier unlocks.
     - ``beacon`` (a beacon at 7 dB SNR with kp = 5, ki = 3 and w = 14,
       averages at w = 5 and w = 14, ``BEACON_RATE`` read every 450 to 600
       cycles, every aided output compared bit for bit with the model). The
       carrier error figures come from ``model/loop_figures.py --case noise``
       and the phase step from ``--case step``.
   * - DR-23
     - A faded beacon stays locked for at least 31 write-backs while A falls
       by 96 from 4,095, and R copies every one of them, so R holds what the
       noise left in Rc for the whole outage. The beacon at 17 dB SNR faded to
       noise for 6,000 samples left R at 12 to 613 times the true rate in five
       runs, with the last copy 33 to 51 samples into the fade. An aided
       carrier at scale 1 with kp = 8 and ki = 9 slipped cycles in four runs,
       and one at scale 8 with kp = 5 and ki = 3 lost lock in two. A locked
       beacon whose F wraps is copied for 52 more write-backs. The first copy
       after a restart from 2 kHz is 2,127,508.
     - high
     - As suggested, the candidate is kept in a second register with a count
       of qualified write-backs, and an unqualified write-back or
       ``beacon_enable`` at 0 throws it away while R holds (a reselection
       clears R, row DR-24). The candidate is taken from the average at a
       count of 0 and published at the 128th qualified write-back, 127 after
       it was taken, where the suggestion was 128 further write-backs. The
       average holds across a fade, a restart or an unlock, as in the
       suggestion. Measured on the model with the beacon at 17 dB faded to
       noise for 6,000 samples in ten runs, the beacon stays locked for 35 to
       58 write-backs, all of which enter the average. R then differs from a
       run without the fade by up to 228,000 (20 kHz/s), and the average is
       back within 10% of the rate 60 to 90 ms after the fade began. A carrier
       at scale 1 with kp = 8 and ki = 9 peaked at 9.3 degrees, and no carrier
       unlocked or slipped.
     - ``beacon`` (a fade to amplitude 12 for 50 beacon samples, timed so that
       the write-back that loses lock arrives at a count of 127, with R
       holding the value published before the fade, and a restart of the
       beacon). The fade of 6,000 samples is measured by
       ``model/loop_figures.py --case fade``. F wrapping at +1/32 cycle per
       sample and unlocks at other counts are not run.
   * - DR-24
     - A reselection gives R the new beacon's Rc', but every scale was set for
       the old beacon's band and slot count, and the interface gives no order
       for the change. From an eight-slot to a one-slot beacon in one band R
       steps from 176 to 11,259, so a one-slot carrier at scale 64 gets 64
       times its aid. With kp = 8 and ki = 9 its phase error settles near 30
       degrees, outside the hit window of 26.6 degrees, and it unlocks about
       900 samples later.
     - low
     - The interface states that the scales refer to the selected beacon, and
       that you clear ``beacon_enable``, write ``BEACON_SELECT`` and the new
       scales, and then set ``beacon_enable``. A write of ``BEACON_SELECT``
       clears R, so the carriers run unaided until the new beacon's first
       publication and the old beacon's rate never meets the new scales. That
       first publication is one rate estimate taken alone, 551,412 and
       -1,509,373 in two runs on the model, and it decays with the average's
       time constant. In that order the carrier at scale 1 with kp = 8 and
       ki = 9 peaked at 20.5 degrees in one run and was unlocked for 16 ms in
       the other. The frozen RTL keeps this, so the interface now has you
       keep m = 0 on aided carriers for 8 * 2^w beacon write-backs after
       setting ``beacon_enable``, which kept the same carrier within 3.7
       degrees. With the old scale of 64 kept it unlocked and slipped 727 to
       1,207 times.
     - ``beacon`` (a reselection with aiding left on, and a change back with
       the new scales written before the set, ``BEACON_SELECT`` read back).
       The eight-slot to one-slot case, in both orders, is measured by
       ``model/loop_figures.py --case reselect``.
   * - DR-25
     - The proposed bound ignored the proportional path. A run of N hits
       bounds the frequency error only to 2W / (N - 1) + Kp W, and the worst
       case sits at the window's edge moving outward. With s = kp - 6 a
       noiseless tone was declared locked with 228 Hz left at kp = 7,
       ki = 7 (bound then 240 Hz) and lost the lock 90 samples later, and at
       kp = 8, ki = 10 with 111 Hz. Rows of damping 0.71 and above lost lock
       in 11 to 82 of 153 offset and phase cases at kf = 4.
     - High
     - s = kp - 5, so N = 3 * 2^kp from kp = 6 on, and the bound restated as
       2W / (N - 1) + Kp W = 0.123 Kp (plan, Frequency error at lock). The
       review's search then found no miss after the declaration for damping
       up to 1.0.
     - ``model/loop_figures.py --case bound``, ``--case gains``; ``lock``
   * - DR-26
     - A narrow loop acquires less often at low SNR. At kp = 10, ki = 13,
       kf = 4 and 8 dB, 1.0 declared lock in 6 of 6 runs and the proposal in
       3 of 6, and at 6 dB in 5 of 6 against none, because the FLL runs
       until the longer run of hits and its noise moves F further than the
       loop holds.
     - High
     - None in 1.1. Release 1.3 stops the FLL at A >= 3072 >> s, release
       1.0's point, with no new field (plan, Release 1.3 FLL hand-over). On
       the project's sweep, release 1.3 holds lock as release 1.0 does from
       6 dB up, except kp = 10 at 6 dB and one slot (listed as
       ``loop_acquisition``).
     - r16, ``--case acquire``; ``acquire`` bench case (r17)
   * - DR-27
     - The lock flag outlived a lost tone 2^s times longer: 1,024 samples of
       silence at kp of 11 and above (3.3 ms at one slot), and about 1,650
       samples of noise, against 32 and 52 in release 1.0.
     - Medium
     - s applies only while the lock as read is 0. A locked carrier takes the
       full steps and drops its lock after 32 misses at every kp.
     - ``lock`` (tones removed from locked carriers at kp 6 to 12)
   * - DR-28
     - A fading beacon with kp = 11, ki = 15 at w = 12 kept about 1,650
       qualified write-backs of noise, and the published rate fell from
       11,259 to about 7,430, so every aided carrier lost a third of its aid.
     - Medium
     - The fix of DR-27 restores release 1.0's exposure.
     - ``--case fade`` (beacon at kp = 5); ``lock``
   * - DR-29
     - A holds no record of the steps that built it. A carrier at kp = 6 with
       A = 3040, switched to kp = 11 while unlocked, locks after 32 more hits
       instead of 3,072.
     - Medium
     - The interface has you restart a carrier whose kp changes while it is
       unlocked. No spare state bit exists to rescale A.
     - ``lock`` (kp written at A = 2,944, and a kp write meeting the samples)
   * - DR-30
     - The bound rests on a table of gain rows that neither the plan nor the
       interface gave, while the ``cfg`` fields allow kp and ki of 0 to 15.
       For kp of 11 and above s stays 5 and the bound does not hold.
     - Medium
     - The interface lists the gain rows (kp 3 to 10, damping 0.5 to 1.0) and
       says that the bound holds only for them.
     - ``--case bound`` over the rows; ``lock`` (kp = 11, 12 and 15 at the
       cap)
   * - DR-31
     - The documents disagreed: the plan still said 96 hits, and the proposal
       named a different edge for kp than the plan and the ``cfg`` bypass.
     - Low
     - The plan gives the 1.1 detector. s is decoded from the kp register
       that the loop filter reads for the same sample, so P' and A' of one
       sample never use different kp.
     - ``lock`` (a kp write meeting the samples, every switch point allowed)
   * - DR-32
     - A's layout in ``prev`` stays, but its unit changes, so states or
       expected outputs written under 1.0's rule differ for kp of 6 and above.
     - Low
     - The interface gives A's unit in ``MON_PREV``, and every case of the
       testbench is generated again by the 1.1 model.
     - ``lock``, ``monitor``
   * - DR-33
     - Step 4 of a beacon change counted 8 * 2^w write-backs from the enable,
       not from the beacon's lock, so a beacon that acquires slowly had its
       scales written while R still held a third of its first error.
     - Low
     - Step 4 now counts from the first publication of the new beacon.
     - Not tested; a change of the procedure only
   * - DR-34
     - The lock groups sat at the centre of all 211 lock detector registers,
       which spread over x = 826 to 2,664 um. In lane 0 the nearest lock
       spare lay 167 to 248 um from ``accumulator_pipe[12]`` bits 5 to 11,
       whose drive-1 flops reach the 0.75 ns transition limit at 50.5 fF. A
       branch to it gave them 0.81 to 1.11 ns. One spare lay 110 um from every
       lock detector register, beyond the plan's 100 um.
     - High
     - A lock group sits at the update stage (``accumulator_pipe[12]``,
       ``step_shift[11]``, ``step_shift[12]``, ``lock_pipe[12]``,
       ``accumulator_result[13]``, ``lock_result[13]``), and each of its
       spares lies within 60 um of one of those registers. Every group sits at
       the register nearest to its registers' centre.
     - r14, ``make spare-check-floorplan`` (spare distance)
   * - DR-35
     - Lane 1's ``step_shift[12][2]`` starts the layout's worst setup path,
       0.006 ns at the flow's extraction, through the lock update to
       ``lock_result[13]``. The candidate's mux2 select pin and 57 um of wire
       on it gave -0.013 ns, so the claim that the candidate needs no new
       register was false. The lock group also held the candidate with one
       ``mux2_2`` and one ``a21oi_2`` to spare, not a quarter.
     - High
     - The candidate copies s from ``step_shift[11]`` into three spare flops
       a lane. A lock group now holds 8 ``mux2_2``, 8 ``a21oi_2`` and 6 flops,
       at least two of each type that the candidate uses to spare.
     - Plan only; the candidate is not built in this release
   * - DR-36
     - The distance bound took ``nand2_2``'s rise (5.6 kOhm) for every type.
       ``nor2_2``, ``a21oi_2`` and a drive-1 scan flop drive 12.2, 13.6 and
       10.3 kOhm, and the candidate's legs of about 200, 377 and 160 um came
       to about 0.9 ns against the plan's 0.2 ns. 400 um of wire to a grid
       group is 72 fF, past a drive-1 flop's 50.5 fF limit before any buffer.
     - Medium
     - The plan gives each type's drive and the wire that reaches the
       transition limit (``make spare-drives``). Legs over 100 um are driven
       by an ``inv_2``, ``buf_2``, ``nand2_2``, ``mux2_2`` or a spare flop, and
       the plan states which fixes a grid group can serve.
     - ``make spare-drives``
   * - DR-37
     - The OR of the candidate took over every load of the lock bit's net,
       and that net also drives a scan input (``fll_term[24]`` in lane 0,
       ``lock_pipe[11]`` in lane 1), so the chain would have shifted the new
       signal.
     - Medium
     - The OR takes over only the functional loads, three cells a lane.
     - Plan only
   * - DR-38
     - The database refuses to connect or disconnect a cell or net that is
       marked not to be touched, and the plan's fix procedure never cleared
       the mark. The DEF and Verilog views do not carry it.
     - Low
     - A metal-only fix clears the mark on the spares that it uses and on
       their tie nets, and sets it again on the tie nets that keep other
       spares.
     - Not run; found in the database's source
   * - DR-39
     - The goal of 1,650 rerouted nets took 2.5 nets for each added cell, but
       a spare has no output net. The trial rerouted the 75 tie nets and 175
       start nets, 250 in all, so the goal would have passed six times that
       disturbance.
     - Low
     - The goal is 400 rerouted nets: the tie nets and the start nets that
       the router moves, counted in the first trial.
     - r14, sign-off ``goals``
   * - DR-40
     - The plan gave a clock leaf only for spare flops of a lane's gated
       regions. The beacon estimator runs on the ungated ``clk``, the ring
       stations on ``ring_clk`` and chain 7, and the grid had no rule.
     - Low
     - The plan gives the leaf and the chain for each domain.
     - Plan only
   * - DR-41
     - The fix cost lane 1's worst setup path, ``lock_pipe[12]`` to
       ``lock_result[13]``, 22 ps: -0.009 ns at the flow's extraction against
       +0.013 ns in release 1.2, and +0.150 ns at sign-off against +0.174 ns.
       The router moved one of its nets and the new sink loaded its clock
       branch. The plan gave no figure for the path.
     - Medium
     - The plan and run r17 give both figures. Sign-off's extraction is the
       criterion, and ``make metal-report`` prints the worst path at each
       corner.
     - r17, sign-off ``slack``
   * - DR-42
     - After a carrier loses lock, A' lies between 928 and 1023 and s returns
       to kp - 5, so h stays set and the FLL stays off until A falls below
       3072 >> s: 278 to 310 misses in a row at kp = 10, 123 to 139 at kp = 9,
       46 to 54 at kp = 8 and 7 to 11 at kp = 7. Releases 1.0 and 1.1 restart
       the FLL on the first sample after the loss. No case covered loss and
       relock.
     - Low
     - The plan and the integration notes state it, and ``--case relock``
       measures relock after a frequency step. Release 1.3 relocks in every
       run, and release 1.1 in 23 to 38 of 100 at kp = 10 and 8 dB, but at
       17 dB release 1.3 relocks 10 to 13% later than 1.1 at kp = 10. No RTL
       change; the stretch is listed in the loop figures.
     - r16, ``--case relock``
   * - DR-43
     - The plan said four inputs of used spares stay tied. Lane 0 has seven
       and lane 1 eight, and lane 1's ``nand2_2_3`` input B on
       ``tie_1_high`` was not named.
     - Low
     - The plan lists every input left on a tie.
     - Plan only
   * - P-1
     - The locked ``gate`` case runs functional traffic in test mode. A
       register that holds only through a new gate, with its test enable on
       ``test_mode``, would be clocked on every edge there (the collision
       counter would count through ring writes), and the locked bench fails.
     - high
     - New gates open on ``scan_en`` in shift. In test mode each gated
       register holds exactly as its enable says.
     - ``gate`` (test mode) on release 1.4's RTL and netlists, r19
   * - P-2
     - Power by mode from the flow's own analysis has no SRAM adder and
       extracts 9.5% more capacitance than sign-off, so a table on that basis
       shows 40 mW of lane-gate saving that is only counting.
     - medium
     - Every mode from sign-off's own power check, with its workload and
       window on bench runs.
     - ``make power-modes``, r19
   * - P-3
     - Clock cells grouped by name include the ``clkinv_16`` drivers of the
       SRAM address pins (DR-11) and the repair buffers, which overstates the
       clock tree, and resizing inverters across the SRAM field would reach
       address drivers that cannot shrink (0.0385 ns against 0.04 ns).
     - medium
     - The clock network is traced in the timing graph, and the address
       drivers stay out of any sizing measure.
     - ``make power-breakdown``, r19
   * - P-4
     - Gating the beacon estimator or the ring side is not per lane, as the
       specification's clock gating is, and the 473 ring flops at 20 MHz draw
       about 0.4 mW even stopped, with crossing and reset hazards.
     - medium
     - New gates only inside a lane. The shared units and the ring side stay
       ungated.
     - Plan (Register groups)
   * - P-5
     - One more gate level moves the mean clock arrival by about 0.43 ns at ss
       and 0.16 ns at ff, so with the chip's tree balanced to release 1.3's
       the ``dm*`` outputs leave later and the ``ch*`` inputs lose hold.
     - medium
     - The mean arrival at the port registers stays within 50 ps of release
       1.3's at ss and ff. The group gates stand at the leaves, and the tree
       is padded towards release 1.3's arrival.
     - ``make power-port-arrival``, r19
   * - R14-1
     - The first power-by-mode rows of release 1.4 came from the layout
       without the register groups, and its whole run was compared with no
       sign-off figure.
     - high
     - The modes are run again on the signed-off layout and its whole run is
       compared with that sign-off's ``power_mw``.
     - ``make power-modes``, r19
   * - R14-2
     - The saving is on the workload, whose lanes get no samples for 59.8% of
       the run. At full load the first layout drew 175.6 mW against release
       1.3's 175.0 mW, and the statement of work describes a fixed-rate
       sample stream.
     - medium
     - The plan, the integration notes and release 1.4's notes
       (``doc/releases/release_1v4.rst``) give the power of each mode for both
       releases and name full load as the figure for a supply budget. The
       register groups are measured at full load.
     - ``make power-modes``, r19
   * - R14-3
     - The plan gave the idle share as 59.8% and as 144 of 251 us (57.4%).
     - low
     - One figure, from the workload run: samples arrive for 102.4 of its
       254.9 us.
     - Plan only
   * - R14-4
     - The flow's comment on the padding target gave the port-register
       arrival of another layout (11 and 5 ps), where the built layout has 36
       and 19 ps.
     - low
     - The comment and the run record give the measured figures.
     - ``make power-port-arrival``, r19
   * - R14-5
     - The static drop is computed at the workload's average current, which
       falls in release 1.4 while full load does not.
     - low
     - The integration notes scale the drop to the full-load power.
     - Integration notes only
   * - S-1
     - A register stage between the state read and the write-back moves the
       write to edge 18. The next sample of the same carrier, 17 cycles
       later, reads the same address at that edge, and the SRAM model
       returns X. Widening the collision window instead changes
       ``dm*_valid`` and ``COLLISIONS`` at the ports.
     - high
     - The shortest accepted spacing stays 17 cycles with the collision
       window of 1 to 16 edges, and release 1.5's sign-off configuration has
       the goal ``bench_loop_cycles`` of exactly 17. A stage of that kind
       would need a bypass of all four state words.
     - ``loop`` at 10 ns on release 1.5's RTL and netlists, and the goal
       ``bench_loop_cycles``
   * - S-2
     - The windows of the power modes were fixed in ns for the 12.5 ns runs,
       so at 10 ns they miss their segments and the full-load power and its
       drop come out low. In the 10 ns runs of r20, release 1.4's full-load
       window starts in the segment's last 567 cycles and ends 83.9 us after
       its last sample, past the run's end, and the window with lane 0
       disabled lies wholly after its segment, where no samples come.
     - medium
     - The windows are derived from the 10 ns runs and shown to lie inside
       their segments, and the drop is taken in the full-load window.
     - ``make power-windows`` and ``power-windows-fault``, release 1.5's
       mode table, and sign-off's drop check on the full-load window (r20)
   * - S-3
     - The testbench takes its clock from the design file, and the period
       figure comes from the SDC. A design file copied from release 1.4
       therefore runs the testbench at 12.5 ns, where 160 Msps passes the
       locked throughput goal, while the SDC's 10 ns passes the period goal.
     - medium
     - The design file gives ``clk`` 10.0 ns, and a goal asks for
       ``bench_msps`` of at least 200.
     - The goal ``bench_msps``
   * - S-4
     - The integration notes give the clock duty-cycle window (high phase 14%
       to 81%) and the SRAM timing budget (read data at most 4.278 ns after
       the falling edge) for 12.5 ns. At 10 ns they are about 17% to 76% and
       about 3.0 ns.
     - medium
     - Both sections are given for 100 MHz from ``make grade-sram-budget`` on
       release 1.5's layout.
     - Integration notes, Release 1.5
   * - S-5
     - A test for a surviving mutant, in a new file run as an extra
       testbench, does not count at a release, and the design file already
       uses all twelve testbench runs.
     - low
     - A new case is chained into an existing run, as ``+test=acquire,lock``
       is.
     - Sign-off's mutant figure at the release
   * - R15-1
     - No testbench run puts a ring write of a carrier between two of its
       samples 16 or 18 cycles apart. At 10 ns ``loop`` gives spacings of 16,
       17 and 18 cycles with neither a ring write nor a monitor copy,
       ``collide`` gives them on lane 0 with and without a monitor copy of
       carrier 0, and only its bypass trials on lane 1 put a write between
       two samples, 17 cycles apart, at each of the 17 edges. The rule that
       an idle carrier is dropped before a collision is counted is therefore
       never exercised. A write of ``slots`` = 0 that lands at edge 1 of a
       sample 16 cycles after an accepted sample of the carrier must leave
       ``COLLISIONS`` unchanged, yet a ``lane_input`` that counts the
       collision whatever the ``cfg`` word holds passes all twelve runs,
       ``bypass_lane0`` and ``lanes_off`` at 10 ns.
     - medium
     - A new case, ``collide_idle`` (``tests/grade_cases.py``), writes
       ``slots`` = 0 to carriers between two samples 16 or 18 cycles apart
       and checks that both are dropped without a collision. It fails on
       that ``lane_input`` and passes on the RTL.
     - ``collide,collide_idle`` (idle write trials, counters). At 10 ns one
       trial a lane lands the write at edge 1 of the second sample; at
       12.5 ns every write still lands between the two samples.
   * - R15-2
     - The rule that a ``MON_SELECT`` write wins over a write-back at the
       same edge (interface, Requests that meet) is never exercised. In
       ``monitor`` at 10 ns the new selection lands at an edge at which
       carrier 148 writes back, and no ``MON_SELECT`` write in any run meets
       a write-back of the old or the new selected carrier. A
       ``lane_monitor`` that still copies the old carrier's write-back at
       that edge and sets ``valid`` passes all twelve runs at 10 ns, although
       ``MON_STATUS`` then shows the new carrier as valid with the old
       carrier's words (DR-15). Release 1.4 put these registers behind
       ``select_gate`` and ``copy_gate``, whose enables carry this rule.
     - medium
     - A new case, ``monitor_select``, steps a ``MON_SELECT`` write through
       the 17-cycle write-back period of a carrier, so one trial a lane meets
       the old carrier's copy edge. It fails on that ``lane_monitor`` and
       passes on the RTL.
     - ``monitor,monitor_select`` (selection trials)
   * - R15-3
     - After a ring reset a station ignores the bytes at ``ring_clk`` edges 1
       and 2 and takes them from edge 3, but no testbench run starts a packet
       at edge 3 or 4. At 10 ns the packets after the ring resets of
       ``reset_ring`` and ``reset_transfer`` start at edges 1, 2 and 5 or
       later. Reset synchronizers of four flops in both domains, which take
       ring bytes only from edge 5 and end the sweep two edges late, pass all
       twelve runs at 10 ns. After a core reset every carrier is idle, so
       the first sample after the sweep does not show at the ports.
     - medium
     - A new case, ``reset_ring_edges``, starts packets at ring edges 2, 3
       and 4 after a ring reset. It fails on the four-flop synchronizers and
       passes on the RTL. The sweep ending two edges late still does not
       show at the ports.
     - ``reset_ring,reset_ring_edges`` (ring edges 2, 3 and 4), and
       ``reset_ring`` and ``reset_transfer`` for edges 1 and 2
   * - R15-4
     - The specification's figures in time and frequency are those of the
       80 MHz grade, and the Release 1.5 section does not say that they scale
       with the slot rate of 390.625 ksps. The interface still gives ``clk``
       as 80 MHz, a sweep of 3.2 us, 105 ms for step 4 of a beacon change and
       37.5 ns for three ``clk`` periods. The plan gives R = 11,259 for a
       one-slot beacon at 1 kHz/s, +-9.77 kHz and +-5.96 MHz/s as the
       frequency and rate ranges of one slot, and a lock bound of 150 Hz at
       ``kp`` = 8. At 100 MHz these are 2.56 us, 84 ms, 30 ns, R = 7,206,
       +-12.2 kHz, +-9.31 MHz/s and 188 Hz, so the true lock bound is 25%
       larger than the documents say.
     - medium
     - The plan's Release 1.5 section says that figures in time and frequency
       follow the slot rate and gives these at both grades. The interface
       gives the clock, the sweep, the beacon step and the three periods at
       both grades, and the integration notes the ranges at 100 MHz.
     - Documents only
   * - R15-5
     - The plan says that release 1.5's scan chains are release 1.4's. The
       chains are stitched again by location on the new placement, so their
       lengths (seven of 1,326 or 1,327 flops and one of 473) are the same
       but their order is not. Chain 0 of release 1.4 starts at
       ``u_lane1.cfg_ram.read_data[0]`` and that of release 1.5 at
       ``u_lane1.configuration.bypass_word_first[1]``, so test patterns made
       for release 1.4 do not apply to release 1.5.
     - low
     - The plan and the integration notes say that the chains' order is new
       and that test patterns must come from release 1.5's netlist.
     - The scan trace and shift of ``make grade-checks`` on release 1.5's
       netlist, r20
   * - R15-6
     - The shift constraints keep ``set_max_delay`` 12.5 ns on the paths
       between ``ring_clk`` and ``clk``, and their comment says that this is
       the bound of the functional mode, which is 10.0 ns in release 1.5. No
       path changes, because the functional mode binds, but the constraints
       contradict the plan's budgets at 10 ns.
     - low
     - The comment now says that the shift mode keeps the 12.5 ns bound in
       every grade, because both clocks run at 50 ns there, and that the
       functional mode carries each grade's own bound. The value stays, so
       no earlier release's layout or sign-off changes.
     - Constraints only
   * - R15-7
     - Figures of the Release 1.5 section are wrong. The worst slack at global
       placement is -2.682 ns at ``scan_out[6]``, not -0.751 ns, and its ten
       port ends are six scan outputs and four scan inputs. The worst
       discriminator path of release 1.4 at 10 ns ends at the product
       register ``cross_minus``, a 10 by 10 bit product without the
       difference. The worst NCO path adds the proportional term to the
       phase, and the frequency step is added a stage later. With the same
       0.6 ns of derate the logic a stage at 10 ns is 7.6 ns, or 7.7 ns with
       5% of 10 ns.
     - low
     - The figures and path descriptions are corrected.
     - Plan only
   * - C-1
     - Every configuration included the feed points made from release 1.0's
       layout. On a 2,828 um x 1,414 um die 137 of them lie on no wire, so
       sign-off's drop check cannot run, and making the shared file anew
       would change releases 1.0 to 1.5.
     - high
     - Release 1.6 has its own feed-point file from its own routed layout
       (``make compact-power-sources``), which its sign-off and its mode runs
       include. The shared file stays.
     - Sign-off's drop check on release 1.6 and its full-load mode run
       (runs r23 and r24). No check holds 1.6's configurations away from the
       shared file.
   * - C-2
     - A fallback to the smallest 2:1 outline that closes, with the slot as a
       pending goal, gives SIGNOFF OPEN at the release and a block that does
       not fit the chip. The slot stood in no locked file.
     - high
     - The slot is the locked goal ``die_area_um2`` at most 4,000,000 in the
       compact limits, and the outline does not grow. A missed 100 MHz target
       would stand in ``signoff/pending`` with the fastest period met.
     - Sign-off's goal check, and ``compact-check-placed`` with its fault run
       (larger die) in CI
   * - C-3
     - The floorplan check required 45% starting and at most 60% placed
       utilization. The SRAMs alone are 48.5% of the largest core in the
       slot, so every floorplan failed the check.
     - medium
     - The check takes its outline targets per release (``--outline``):
       releases 1.0 to 1.5 unchanged, release 1.6 a start of 61.4% and at
       most 66% placed, from the plan.
     - ``compact-check-placed`` in CI, ``compact-check-floorplan`` and
       ``check-floorplan``
   * - C-4
     - The hash record held releases 1.0 to 1.3. Release 1.4's full hash
       stood in run r19's text and release 1.5's as a 16-digit prefix, so no
       record could show that a flow change leaves them as they were.
     - medium
     - Releases 1.4 and 1.5 were rebuilt from main before any flow change,
       equal to run r19's hash and run r21's prefix, and both full hashes
       added to ``signoff/routed.sha256``.
     - ``routed-hashes`` and ``routed-hashes-fault`` in ``make signoff``
       (runs r22 and r24)
   * - C-5
     - ``make signoff`` already ran three 8-thread builds on 15 cores. A
       fourth makes 32 threads, and fewer threads would change the hashes.
     - low
     - Each recorded build keeps 8 threads. Release 1.6's build starts once
       the builds of 1.4 and 1.5 have ended.
     - ``make signoff`` from a clean clone (run r24)
   * - R16-1
     - The port-arrival comparison of the release's own checks held release
       1.6 to release 1.5's mean arrival within 50 ps. It measures +67.2 ps at
       ss and +35.1 ps at ff, so the checks failed, though the plan asks for
       no such match.
     - medium
     - Release 1.6 is a new macro whose port budgets count from its own mean
       arrival, and the chip times it from its own views. The difference is
       measured and reported without a limit (``make compact-port-arrival``),
       and the integration notes give it.
     - ``compact-checks`` (runs r23 and r24)
   * - R16-2
     - The SRAM clock pins see more than 150 ps of slew at tt: 194.0 ps at
       lane 1's ``integ`` ``clk1`` and ten pins above 150 ps in release 1.6,
       181.3 ps and five pins in release 1.5. Sign-off's ``clock_slew_ps``
       (145.5 ps in 1.6, 136.0 ps in 1.5) counts the flop clock pins. The
       SRAM view's tables stop at a 0.04 ns clock transition, and the
       router's parasitics give 0.349 ns at ss at that pin.
     - medium
     - None in release 1.6. The pins have been above 150 ps since release
       1.0's tree, and every SRAM clock transition lies outside the view's
       tables, so the SRAM read figures stay estimates. A leaf buffer of its
       own at each SRAM clock pin is the fix for a later layout.
     - Open, listed in the README. No check measures the SRAM clock pins'
       slew.
   * - R16-3
     - The floorplan check failed on the chosen layout. The core is the
       largest on the grid in the slot, 2.013 to 1, against 2.0 +- 0.01. Seven
       beacon spares stood 61 to 67 um from a group centre found on the
       routed layout, because repair moved the register nearest to the
       centre, though they lie within 21.5 um of the centre they were placed
       round.
     - medium
     - Release 1.6's core is held to the plan's core, and the die stays
       exactly 2:1. The spare centres are found on the placed logic
       (``--spare-anchors``), as when they were planned.
     - ``compact-check-floorplan`` and ``compact-check-placed``
   * - R16-4
     - The plan said that the core leaves a margin of at least 7 um, and its
       table gives 6.90 um on the west.
     - low
     - The text gives the margins as about 7 um, 6.90 to 8.16 um.
     - Plan only
   * - R16-5
     - The plan gave the standard cells 35% of the area beside the SRAMs,
       against 22% in release 1.5. The routed layouts give 30.5% and 17.7%.
     - low
     - The figures and their arithmetic are corrected.
     - Plan only
   * - R16-6
     - The study placed floorplan D's overflow at the mouth of a gap. It lies
       at the band-side west corner of lane 1's ``cfg`` SRAM, where E's
       tightest area also lies, and the study had no run record.
     - low
     - The text names the corner and gives D's reason anew, and run r22
       records the study.
     - Run r22
   * - R16-7
     - The plan's longest clock route ran north through the gap west of
       ``integ``. The built subtree starts in gap 3 and runs about 1,000 um
       east along the north channel.
     - low
     - The text describes the built route, about 2,910 um.
     - ``check-clock``
   * - E-1
     - Release 1.6's SRAM budget lets the falling edge at the SRAMs come
       2.219 ns late at ss (72.2% high phase) against the 72% promised, about
       19 ps. A leaf cell that adds its delay in front of an SRAM clock pin
       takes more than that from the read data.
     - high
     - No SRAM clock may come later than in release 1.6 at ss, and the
       budget stays among what is kept. The ECO stage stops on a later edge,
       and a clock buffer after each new driver, which was tried, came 78 to
       118 ps late and was not taken.
     - ``sramclock-sram-budget`` against release 1.6's report with its fault
       run, and ``sramclock-slew`` with each pin's arrival against release
       1.6's (run r26)
   * - E-2
     - A full ``make signoff`` and ``make signoff-all`` after the ECO do not
       fit one session with any rerun.
     - high
     - ``make signoff-all`` runs once in a session of its own after release
       1.7's files are committed.
     - The README's wall times, each with its run
   * - E-3
     - A new tree from release 1.6's placed database, the second attempt of
       the order, cannot keep ``placement`` against release 1.6's routed DEF.
     - medium
     - That attempt keeps ``ports``, ``pins``, ``pin_order``, ``outline`` and
       ``logic``. The ECO kept every pin in place, so it was not made.
     - Sign-off's frozen check on release 1.7's configuration (run r26)
   * - E-4
     - Three of the review's cases need the layout.
     - medium
     - The reviewer had release 1.6's routed layout with run r23's reports
       and the first and final routed layouts of the fix.
     - The R17 rows below
   * - E-5
     - The compact limits cap the area only, and the outline comes from the
       compact settings.
     - low
     - The die is held by the frozen ``outline`` item and the compact
       floorplan check.
     - Sign-off's frozen check and ``sramclock-check-floorplan`` (run r26)
   * - R17-1
     - The two registers moved to the relief copy come within the stage's
       30 ps on the router's extraction (+25 and +26 ps), but 40 ps and
       42 ps later at ss on sign-off's parasitics. Hold at
       ``write_phase[27]`` falls from 0.276 to 0.223 ns at ff.
     - medium
     - The plan and the stage's settings give the tolerance as a router
       figure beside sign-off's. The paths keep their slack.
     - Sign-off's timing (run r26). Open: no own check holds a moved
       register's arrival on sign-off's parasitics.
   * - R17-2
     - The duty-cycle window's room was read on the router's extraction
       (2.219 ns, 72.2%, about 19 ps). Sign-off's parasitics give 2.207 ns,
       72.07%, about 7 ps, in release 1.6 and in release 1.7.
     - medium
     - ``sramclock-sram-budget`` times both releases with their views'
       parasitics, which are extracted as sign-off extracts, and the notes
       give those figures. Release 1.6's published table stays as it was
       run.
     - ``sramclock-sram-budget`` and its fault run (runs r26 and r27)
   * - R17-3
     - Each new cell loads the tree net above it. At ss 404 register clock
       pins come 1 ps or more later and 85 earlier, and the 56 registers
       under the relief's feed net come 22 to 24 ps later. The plan said
       only that no start cell moves.
     - low
     - The plan gives the side effect with its range. Setup and hold are
       unchanged at sign-off.
     - Sign-off's timing and ``check-clock`` (run r26)
   * - R17-4
     - The stage stops on a later edge only at the ten listed pins.
     - low
     - ``sramclock-slew`` holds the ten listed pins to release 1.6's arrival
       at ss on sign-off's parasitics and reports all twenty. The others come
       at most 0.1 ps later, which the check reports without a bar.
     - ``sramclock-slew`` and ``sramclock-slew-late-fault`` (run r26)
   * - R17-5
     - A call of ``make sramclock-map`` at the top restamped the ECO stages
       with an empty period and ran the timing ECO and fill stages at
       12.5 ns. The layout did not change, since neither stage changed
       anything.
     - low
     - Every target in release 1.7's folder takes release 1.6's period
       (commit 523cca8). The stage was run again at 10.0 ns and gave the
       same database as before.
     - The database hash of run r26 and the rebuild of run r27
   * - R17-6
     - The stage's change list has 49 nets, and sign-off counts 62 rerouted
       nets: the router moves 13 neighbours by up to 1.4 um.
     - low
     - The plan says so.
     - Sign-off's ``nets_rerouted`` and ``sramclock-masks`` (run r26)
   * - R17-7
     - The plan gave the router's figures (edges 98 to 156 ps earlier, new
       nets 5 to 8 um).
     - low
     - The plan gives sign-off's figures (96 to 148 ps, 5.7 to 9.8 um) and
       names the extraction where the router's stay.
     - ``sramclock-slew`` at tt and ss (run r26)
   * - R17-8
     - The margins left are thin: lane 1's ``cfg`` ``clk1``, not listed,
       stays at 143.6 ps, and the relief pin is at 133.2 ps. Every SRAM clock
       transition still lies beyond the view's 40 ps table edge.
     - low
     - The README and the integration notes say so.
     - ``sramclock-slew`` (run r26)
   * - R17-9
     - The clock-to-output arc of ``scan_out[6]`` moves about 40 ps at ss
       against the 50 ps allowed.
     - low
     - None. The notes give the margin.
     - ``sramclock-model-arcs`` (run r26)
   * - R17-10
     - The enable and test-enable nets that gain a pin are routed again
       whole, which moves their masks along their length and raises an
       enable slew at ss from 312 to 331 ps. The worst clock-gate enable
       setup stays 1.031 ns.
     - low
     - The plan says so.
     - ``sramclock-masks`` and sign-off's timing (run r26)
   * - R17-11
     - The frozen table's reason said that all ten new cells drive SRAM
       pins. The relief copy drives two registers.
     - low
     - The reason names the relief copy.
     - Sign-off's frozen check (run r27)
   * - R18-1
     - In ``shift`` the tester drives ``rst_n`` 20 ns after ``clk``, and it
       reached the six flops of the stations' synchronizers through the
       first layout's multiplexers. The ``shift`` bound of 12.5 ns between
       the clocks failed their recovery by 19.781 ns at ss, 14.286 ns at tt
       and 11.974 ns at ff in the first sign-off run. A bound of one
       ``shift`` period, tried next, breaks the limit of 12.5 ns on every
       maximum delay.
     - high
     - ``test_mode`` holds the core reset off the stations, so that in scan
       every ring flop takes its reset from ``ring_rst_n`` alone and the path
       does not exist in ``shift``. Each station's AND gate became an
       ``o21ai_2`` and an ``inv_2`` of the spare set.
     - Sign-off's timing and SDC checks (run r29)
   * - R18-2
     - ERROR from the first ``ring_clk`` edge after ``rst_n`` falls does not
       hold in the layout. The clear reaches the answer register 12.35 ns
       after the fall at ss, so a fall 8 ns ahead of the byte-3 edge still
       gets OK, and a write then is dropped at byte 7. No check timed the
       clear arcs, and the bench runs without delays.
     - medium
     - The interface gives the window as 15 ns, and the case allows either
       answer at an edge less than 15 ns after the fall. A new own check
       times the clear from the port to every register behind the
       synchronizer and holds the window to 15 ns at ss (13.284 ns).
     - ``stationreset-window`` with its fault run, ``reset_core,reset_station``
       (run r29)
   * - R18-3
     - The interface was not yet changed for the fix. It still allowed OK in
       the three ``ring_clk`` cycles before a station sees the core reset and
       derived the minimum reset length from the old synchronizer, and the
       plan's Cause said that release 1.7 broke the interface, which allowed
       that behaviour by its exception.
     - medium
     - The interface's Crossing, Core reset alone, No transfer in reset and
       Minimum lengths and the integration notes' Resets state the fix with
       the 15 ns window. The Cause cites the requirement.
     - Documents (run r29)
   * - R18-4
     - The crossing entry said that the release passes both ring_clk flops. The
       clear is released asynchronously with its removal check taken off,
       and is safe only because ``core_running`` and the first flop are 0 at
       release. The clear's effect on the station's registers, about 60 of
       them, is a reset-domain crossing that no check judges.
     - low
     - The entry's reason and the plan give the argument. The plan says what
       the registers can take when the clear meets an edge. Sign-off does not
       judge reset-domain crossings, and the project has no check of its own
       for them.
     - Open: reasoning only
   * - R18-5
     - When the clear meets the byte-3 edge of a read of the held word,
       ``answer`` can take OK while ``word_answer`` or ``out_data`` take the
       reset, and those registers load only at byte 3. The read is then
       answered OK with the sender's bytes in place of the word. The layout
       avoids it only by path order: from the pin where the paths part, the
       clear settles at ``answer`` about 0.75 ns before it can reach
       ``word_answer`` at ss. Plain timing with derates on the shared path
       shows the two overlapping.
     - medium
     - A new own check holds the order at ss and ff with a margin for a 5%
       derate after the synchronizer: 0.388 ns against 0.137 ns at ss, and
       0.138 ns against 0.044 ns at ff. The design still rests on path order.
       A later RTL release can take the word bytes from one registered
       decision.
     - ``stationreset-order`` with its fault run (run r29). Open: the RTL
       keeps the hazard
   * - R18-6
     - The window check set no clock uncertainty and no driver on
       ``rst_n``, so it read 12.818 ns at ss where the functional mode's
       settings give 13.284 ns.
     - low
     - The check takes the functional mode's driver, uncertainty and
       derates.
     - ``stationreset-window`` (run r29)
   * - R18-7
     - The README, the interface and the plan still described the first form
       (three multiplexers, "at once", "never answers OK while the core is in
       reset"), and the plan said that a half-taken edge is set right at the
       next edge, which is false for ``answer`` and ``word_answer``.
     - low
     - The documents describe the final gates, the 15 ns window and R18-5.
     - Documents (run r29)
   * - R18-8
     - A wrong ``test_mode`` tap, such as a load of ``scan_en``, would pass
       the bench, gate simulation, ``shift`` timing and sign-off's
       equivalence, which holds ``test_mode`` at 0.
     - low
     - The project's own proof of the routed netlist holds only ``scan_en``
       at 0 and leaves ``test_mode`` free. On a copy with that tap it gave no
       proof (exit 2, inconclusive after 2,403 s, where the right netlist is
       proved in 146 s), so the check fails on it, but it showed no
       difference either.
     - ``stationreset-equivalence-final`` and a one-off run (run r29)
   * - R19-1
     - When ``rst_n`` falls between a station's answer window and the hold
       slack of its word registers ahead of the byte-3 edge of a read of the
       held word, ``answer`` takes the reset and the word registers keep the
       old view. The packet leaves as ERROR with the word fetched before the
       reset in bytes 3 to 6, against the interface's rule that only an OK
       read carries a word. In release 1.9's global station at ss the band is
       0.49 ns wide, 6.19 to 6.68 ns ahead of the edge. It is the other side
       of R18-5's order and lies in every release with the fix.
     - high
     - The interface (Core reset alone, No transfer in reset) says that an
       ERROR answer to a read of the held word within the 15 ns window can
       carry all or part of the word. No RTL change is made in these
       releases, which keep release 1.8's RTL.
     - Not covered by a test: the bench has no delays. ``make
       powerreset-order`` and ``make gradereset-order`` give the band
   * - R19-2
     - The plan said that the proof of each routed netlist against the RTL
       shows that every ``test_mode`` tap carries ``test_mode``. The proof
       holds ``scan_en`` and ``test_mode`` at 0, so a tap on ``test_mode |
       scan_en`` would prove equal too.
     - medium
     - The plan cites the review's trace of each tap instead. Every ``A2``
       input of the six gates reaches the ``test_mode`` port through buffers
       and exactly two inverters, and no gate on the way takes ``scan_en``.
     - This review, on the routed netlists of run r31
   * - R19-3
     - The order and window figures that the plan quoted came from the
       first layouts of both releases, and release 1.9's order at ff was
       never run, because the check stopped at its failure at ss.
     - medium
     - Both checks ran again at ss, tt and ff on the final layouts, and the
       plan quotes those figures with the binding register of each station.
     - ``make powerreset-window powerreset-order gradereset-window
       gradereset-order`` (run r31)
   * - R19-4
     - The plan cited run r31 before its record existed.
     - medium
     - ``runs/r31_station_reset_grades.rst`` records the failing lines of
       the first layouts and the figures of the final ones.
     - Run r31
   * - R19-5
     - In ``reset_station_80mhz`` station 1's trials at the first ring edge
       after the fall had only the leads of 13.7 and 1.2 ns, where either
       answer is allowed, so a station 1 that answered OK at that edge with a
       lead of 15 ns or more would pass.
     - low
     - The lead rotation is shifted for stations 1 and 2, so that every
       station meets a lead of 26.2 or 38.7 ns at that edge.
     - ``+test=reset_station_80mhz``, trials at offset 0
   * - R19-6
     - Release 1.9's mapping said that each station takes the nearest test
       enable, but its taps lie 151 to 208 um from the gates against 50 to
       68 um for the nearest. The plan called the path to the test enables
       an inverter pair after the port, but in release 1.5 nine buffers come
       first.
     - low
     - Both now say what the layouts hold.
     - None needed
   * - R19-7
     - Release 1.9's sign-off configuration spoke of six spare cells, where
       it uses eight. The buffer's new net is named under the crossing's
       prefix, though it belongs to the station.
     - low
     - The configuration names eight. The net keeps its name, because a new
       name means routing the fix again, and the netlist is flat.
     - Sign-off's frozen and size checks (run r31)

A testbench run is selected by its ``+test`` name. Ring with gaps is the
``ring`` run with ``+ring_ns=47.3 +ring_gaps=1``, a ring clock off the
nominal period and cycles without a byte inside packets. The ``workload`` run
covers no finding of its own. It gives the throughput (``FIGURE msps``) and
the activity for power.

In the design that was reviewed, these cases of the two estimator changes
held: restart and unlock of the beacon, the 32-bit wrap of G', the units of R
and of the aid, a reselection at edges S + 8 to S + 10, one dropped or
collided beacon sample (a lasting error of 0.1 Hz), the lane's gate closing
after its last write-back, a core reset between edges S + 9 and S + 10, and
the edge at which an aided sample first sees a new R.

In the second loop filter these cases held. The loop is of second order with
a proportional gain of 2^-kp and an integral gain of 2^-(8 + ki), and it is
stable for every pair of shifts, with a damping of 2^(3 + ki/2 - kp) (0.71 and
a noise bandwidth of 3.7 kHz at one slot for kp = 5 and ki = 3). F carries on
unchanged when the FLL stops at lock. The sum d never wraps, and a wrap of F
does not reach Rc. The 28-bit update term stays in range because Rc never
falls below -2^26 + 8. An eight-slot carrier at scale 1/64 gets an aid of 11
against 10.995, and its own integral path takes the rest. An eight-slot
carrier returns every 32 cycles against the 17-cycle loop.

In release 1.8's fix these cases held. The core reset's recovery at the
stations meets the 10 ns bound in ``func`` by 2.205 ns at ss. Taking off its
removal check is safe, because ``core_running`` rises at least one ``clk``
edge after the release, about 13 ns at ss against 8.3 ns for the release to
arrive. ``core_running_seen`` rises two ``ring_clk`` edges after
``core_running``, three if the first flop goes metastable, and comes from a
flop, so it cannot glitch. Each input of the final ``o21ai_2`` and inverter
traces through buffers alone to the core reset, the ring reset or the
``test_mode`` port. A glitch of the pair needs two inputs to move together,
and can only pulse the clear while the flops' inputs are 0 or a few ns after
a recovery-checked ring edge. In ``shift`` no path runs from ``rst_n`` to the
synchronizers, and the ring reset's recovery and removal there are +27.1 and
+1.45 ns at ss. The scan shift and reset X-check benches hold ``test_mode``
and both resets as before. A core reset of 20 ns
leaves no request stuck, a write started at byte 7 before the reset is never
carried out after it, and the held word and a pending fetch are dropped at the
first edge that sees the reset. A ring reset alone and both resets together
keep their behaviour, with the least removal slack of the ring reset +0.14 ns
at ff. The fix adds, removes, resizes and moves no cell and reroutes 25 nets.

In the fix of releases 1.9 and 1.10 these cases held. The six gates of each
release make ``ring_reset & (core_reset | test_mode)`` as in release 1.8:
each ``A1`` shares the net of ``core_running``'s reset pin, which traces to
the core reset's bypass multiplexer, each ``B1`` traces to the ring reset,
and each inverter drives only the two reset pins of its synchronizer. Each
netlist differs from its base release's only in the mapping's pins, with no
instance added or removed. The buffer of release 1.9 sits on the functional
data input of a scan flop, so scan shift passes through ``SCD`` as before,
and it lengthens only that register's hold path. At 12.5 ns the constraint
reads the ``clk`` period, and ``core_running`` rises at least one period
after the clear's release. The leads of ``reset_station_80mhz`` are
1.2 + 12.5 k ns, as its script states, and a clear that meets a ring edge
cannot leave the synchronizer metastable, because it forces both flops to 0.
