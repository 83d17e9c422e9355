=====================
Carrier loop figures
=====================

Every carrier runs its own second-order PLL, one update per sample of the
carrier. The proportional path adds 2^-kp of the phase error to the NCO phase,
the integral path adds 2^-(8 + ki) of it to the NCO frequency F, and while the
carrier is unlocked the FLL adds the cross product of two successive derotated
samples, shifted by kf. An aided carrier also adds the beacon rate R times its
scale to F at every sample. All figures below were measured on the bit-exact
reference model of release 1.0 (``model/doppler_model.py``, unchanged since
commit f21aee5) by ``model/loop_figures.py``, except those of the section Lock
detector of release 1.1, which come from the model with ``eco/tests.patch``
applied (``build/eco/src/model/`` after ``make eco-source``), and those of the
section FLL hand-over of release 1.3. The script
drives the model's per-carrier update and
its cycle model with synthetic tones. A tone has a Doppler offset and ramp, an
amplitude A per rail and Gaussian noise of sigma rms per rail, and N = 14. The
SNR quoted is A^2 / (2 sigma^2), so 800 and 80 give 17 dB and 800 and 250 give
7 dB. No figure depends on SRAM timing.

Each table names its run. ``--seed 1`` is the reference, and a figure in
parentheses is the same run with ``--seed 2``. Release 1.0's script takes 4.5 to
5 minutes on one core, and ``--quick`` takes 2 minutes. Release 1.1's script
adds ``--case bound``, about 4 minutes more, and release 1.3's adds
``--case acquire``, about 5.5 minutes on 8 processes (``--jobs``).

Loop gains
==========

Every loop quantity is per sample of the carrier. At n slots a bandwidth is
n times the one-slot figure, and a time is n times shorter for the same offset
in cycles per sample.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Value
   * - Proportional gain
     - Kp = 2^-kp
   * - Integral gain
     - Ki = 2^-(8 + ki) per sample
   * - Damping
     - 2^(3 + ki/2 - kp)
   * - Noise bandwidth, one-sided
     - fs (Kp + Ki / Kp) / 4
   * - Phase lag on a Doppler ramp r
     - r / (fs^2 Ki) cycle
   * - FLL gain per sample
     - Kf = 2 pi (1.6468 A / 16)^2 2^(-24 - kf), time constant 1 / Kf samples

The noise bandwidth and damping of the sampled loop differ from these
continuous forms by under 8% for kp of 3 and above. The table gives them for
the shifts that you will use, as measured on the model from a noiseless phase
step (fitted poles and summed squared impulse response). The lock and error
columns are for a one-slot carrier that starts 2 kHz off on a 1 kHz/s ramp at
17 dB with kf = 4.

.. list-table:: Run: ``model/loop_figures.py --case gains --seed 1``
   :header-rows: 1

   * - kp
     - ki
     - Damping
     - BL at 1 slot (Hz)
     - BL at 8 slots (Hz)
     - Overshoot (%)
     - First lock (ms)
     - Lock held from (ms)
     - Lock losses
     - Phase error rms (deg)
     - Mean phase error (deg)
   * - 3
     - 0
     - 1.03
     - 13,181
     - 105,449
     - 14
     - 0.3
     - 0.3
     - 0
     - 1.66 (1.72)
     - 0.05
   * - 4
     - 1
     - 0.72
     - 7,635
     - 61,077
     - 21
     - 0.4
     - 0.4
     - 0
     - 1.34 (1.28)
     - -0.09
   * - 4
     - 2
     - 1.02
     - 6,334
     - 50,674
     - 14
     - 0.6
     - 0.6
     - 0
     - 1.15 (1.16)
     - 0.05
   * - 5
     - 2
     - 0.50
     - 4,995
     - 39,963
     - 30
     - 0.5
     - 0.5
     - 0
     - 1.09 (1.03)
     - -0.02
   * - 5
     - 3
     - 0.71
     - 3,736
     - 29,891
     - 21
     - 0.7
     - 0.7
     - 0
     - 0.89 (0.94)
     - 0.03
   * - 5
     - 4
     - 1.01
     - 3,107
     - 24,856
     - 14
     - 1.0
     - 1.0
     - 0
     - 0.85 (0.78)
     - -0.03
   * - 6
     - 4
     - 0.50
     - 2,468
     - 19,745
     - 30
     - 1.4
     - 1.4
     - 0
     - 0.74 (0.72)
     - 0.02
   * - 6
     - 5
     - 0.71
     - 1,849
     - 14,789
     - 21
     - 1.9
     - 1.9
     - 0
     - 0.59 (0.64)
     - -0.01
   * - 6
     - 6
     - 1.00
     - 1,539
     - 12,311
     - 14
     - 3.6
     - 3.6
     - 0
     - 0.56 (0.58)
     - 0.06
   * - 7
     - 7
     - 0.71
     - 919
     - 7,356
     - 21
     - 9.7
     - 9.7
     - 0
     - 0.46 (0.48)
     - 0.16
   * - 7
     - 8
     - 1.00
     - 766
     - 6,127
     - 14
     - 15.2
     - 15.2
     - 0
     - 0.46 (0.47)
     - 0.24
   * - 8
     - 8
     - 0.50
     - 612
     - 4,893
     - 30
     - 18.8
     - 21.3 (20.2)
     - 1 (0)
     - 0.42 (0.44)
     - 0.25
   * - 8
     - 9
     - 0.71
     - 459
     - 3,668
     - 21
     - 27.4
     - 27.4 (28.0)
     - 0 (1)
     - 0.61 (0.53)
     - 0.53
   * - 8
     - 10
     - 1.00
     - 382
     - 3,056
     - 13
     - 28.4
     - 36.5 (35.2)
     - 2 (2)
     - 1.01 (1.02)
     - 0.98
   * - 9
     - 11
     - 0.71
     - 229
     - 1,832
     - 21
     - 33.2
     - 50.6 (52.5)
     - 6 (6)
     - 1.89 (1.93)
     - 1.88
   * - 10
     - 13
     - 0.71
     - 114
     - 915
     - 21
     - 34.7
     - 88.7 (82.5)
     - 15 (13)
     - 7.75 (7.79)
     - 7.74

The measured damping and bandwidth equal those of the sampled linear loop
within 0.3%, and the continuous forms within 8%. The rms error agrees with the
value calculated from the bandwidth, 0.1 rad of discriminator noise and the
ramp lag within 0.07 degrees in every row, and the mean error is the ramp lag
(7.73 degrees calculated for kp = 10 and ki = 13). The noise bandwidth measured
instead from the NCO error variance at noise 20 and 100 rms per rail, on the
same command, was 7,687 (7,873) Hz, 3,784 (3,792) Hz and 464 (405) Hz for the
rows with ki = 1, 3 and 9 at damping 0.71, against 7,643, 3,740 and 459 Hz
calculated.

Lock is declared after 96 hits in a row, a hit being a derotated sample
within 26.6 degrees of the I axis. That allows up to about 480 Hz of residual
offset at one slot. The rows that lost lock again had 351 to 398 Hz left at
their first lock (``error at lock`` of the same run). The FLL then stops, and a loop narrower than that residual slips and
loses lock again, so every row with kp of 8 or more locks and unlocks up to 15
times before its lock holds. Judge the lock of a narrow carrier by the time
from which it holds, not by the first lock.

The lock detector needs more than 75% hits to climb (32 up against 96 down).
With the hit window of 26.6 degrees that means a per-sample SNR above about
5 dB, whatever the loop gains. At A = 200 and sigma = 80 (4.9 dB) no carrier
held its lock in the runs below, although the loop tracked with 4 degrees rms,
and a beacon there never publishes R.

FLL assist
----------

The FLL gain grows with the square of the amplitude. The table gives the FLL
time constant and the lock times from an offset of 2 kHz at one slot, with
noise 80 rms per rail and no ramp. The narrow PLL (kp = 8, ki = 9) shows the
FLL, because it cannot pull in far by itself. With the wide PLL of the beacon
(kp = 5, ki = 3) the PLL pulls in from 2 kHz alone, and kf does not matter.

.. list-table:: Run: ``model/loop_figures.py --case fll --seed 1``
   :header-rows: 1

   * - A
     - kf
     - Kf per sample
     - Time constant, calculated (ms)
     - Time constant, measured (ms)
     - Lock held, kp = 8, ki = 9 (ms)
     - Lock held, kp = 5, ki = 3 (ms)
   * - 800
     - 0
     - 2.54e-3
     - 1.26
     - 1.29 (1.20)
     - 6.21 (5.66)
     - 0.68 (0.66)
   * - 800
     - 2
     - 6.35e-4
     - 5.04
     - 4.88 (4.80)
     - 11.98 (12.18)
     - 0.72 (0.77)
   * - 800
     - 4
     - 1.59e-4
     - 20.17
     - 16.90 (16.58)
     - 26.52 (27.54)
     - 0.66 (0.76)
   * - 800
     - 6
     - 3.97e-5
     - 80.66
     - 42.99 (43.30)
     - 57.18 (58.58)
     - 0.58 (0.61)
   * - 800
     - 8
     - 9.92e-6
     - 322.65
     - 77.85 (79.90)
     - 93.43 (95.93)
     - 0.79 (0.57)
   * - 2000
     - 0
     - 1.59e-2
     - 0.20
     - 0.23 (0.24)
     - 7.23 (8.63)
     - 0.60 (0.62)
   * - 2000
     - 2
     - 3.97e-3
     - 0.81
     - 0.83 (0.82)
     - 5.07 (5.19)
     - 0.61 (0.61)
   * - 2000
     - 4
     - 9.92e-4
     - 3.23
     - 3.13 (3.14)
     - 8.62 (8.58)
     - 0.73 (0.75)
   * - 2000
     - 6
     - 2.48e-4
     - 12.91
     - 11.18 (11.24)
     - 19.76 (19.94)
     - 0.65 (0.68)
   * - 2000
     - 8
     - 6.20e-5
     - 51.62
     - 31.68 (31.59)
     - 43.58 (43.48)
     - 0.74 (0.75)

Where the FLL time constant is 20 ms or less, the measured one is within 18%
of the calculation. Above that the narrow PLL's own pull-in takes over, and
lock held after 57 to 96 ms at A = 800 with kf = 6 and 8, against FLL time
constants of 81 and 323 ms. The soonest held lock came with an FLL gain of
2.5e-3 to 4e-3 per sample (kf = 0 at A = 800, kf = 2 at A = 2000). At 1.6e-2
(A = 2000, kf = 0) the FLL's own jitter delayed the lock to 7.2 (8.6) ms. At
A = 200 (4.9 dB) no kf from 0 to 8 held lock within 0.4 s with either PLL.

Both PLLs, with kf = 4 at A = 800 and 17 dB, locked and held from offsets of
4,000, 8,000, 9,500 and 9,700 Hz at one slot. The NCO frequency spans
+-9,766 Hz there. From 9,900 Hz neither held lock, and the NCO frequency ended
997 to 2,676 Hz away, because F wraps. Lock was held after 40 to 59 ms with
the narrow PLL and after 1.1 to 5.0 ms with the wide one up to 9,500 Hz. The
wide PLL took 116 (66) ms from 9,700 Hz (run
``model/loop_figures.py --case fll``).

Tracking a Doppler ramp
=======================

The beacon (kp = 5, ki = 3, kf = 4, one slot) starts 2 kHz off on a ramp of
1 kHz/s. The window starts after the lock is held and the loop has settled,
and lasts 50 ms or to the end of the run. The frequency error is that of F
after each update. Its mean is offset by the proportional path's share of the
frequency, which the mean phase error carries.

.. list-table:: Run: ``model/loop_figures.py --case ramp --seed 1``
   :header-rows: 1

   * - A, sigma
     - SNR (dB)
     - Lock held from (ms)
     - Phase error rms (deg)
     - Mean phase error (deg)
     - F error rms (Hz)
     - F error mean (Hz)
   * - 200, 80
     - 4.9
     - not held, first lock 75.6 (30.4)
     - 4.03 (4.00)
     - -0.10
     - 44
     - -0.2
   * - 200, 250
     - -4.9
     - no lock in 0.4 s
     -
     -
     -
     -
   * - 800, 80
     - 17.0
     - 0.58 (0.61)
     - 0.92 (0.89)
     - -0.03
     - 10
     - -0.2
   * - 800, 250
     - 7.1
     - 1.38 (1.13)
     - 3.15 (3.01)
     - 0.08
     - 34
     - -0.2
   * - 2000, 80
     - 24.9
     - 0.58 (0.61)
     - 0.35 (0.37)
     - -0.01
     - 4
     - -0.2
   * - 2000, 250
     - 15.1
     - 0.73 (0.60)
     - 1.10 (1.10)
     - 0.04
     - 12
     - -0.1

The calculated ramp lag of the beacon is 0.0075 degrees, below the noise in
every row.

Eight-slot carriers at scale 1/64 start once R has settled, 0.25 s after the
beacon, 2 kHz off on the same 1 kHz/s ramp, beside a beacon at A = 800 with
the carriers' noise. Each setting runs twice, with m = 128 and e = 12 (aid on)
and with m = 0 (aid off). The exact aid is 10.995 in 2^-36 cycle per sample
per sample. The window is 20 ms.

.. list-table:: Run: ``model/loop_figures.py --case ramp --seed 1``
   :header-rows: 1

   * - Carrier
     - Noise
     - Aid
     - Mean aid
     - Lock held from (ms)
     - Phase error rms (deg)
     - F error rms (Hz)
   * - A = 200, kp = 5, ki = 3
     - 80
     - on / off
     - 10.68 (9.64) / 0
     - not held / not held
     - 3.88 / 3.90
     - 341 / 340
   * - A = 800, kp = 5, ki = 3
     - 80
     - on / off
     - 10.68 (9.64) / 0
     - 0.07 / 0.06
     - 0.92 (0.87) / 0.91 (0.90)
     - 80 / 80
   * - A = 2000, kp = 5, ki = 3
     - 80
     - on / off
     - 10.68 (9.64) / 0
     - 0.04 / 0.04
     - 0.36 / 0.35
     - 31 / 31
   * - A = 800, kp = 8, ki = 9
     - 80
     - on / off
     - 10.68 (9.64) / 0
     - 0.46 / 0.43
     - 0.31 (0.30) / 0.29 (0.31)
     - 3 / 3
   * - A = 200, kp = 5, ki = 3
     - 250
     - on / off
     - -11.89 (-1.21) / 0
     - no lock / no lock
     -
     -
   * - A = 800, kp = 5, ki = 3
     - 250
     - on / off
     - -11.89 (-1.21) / 0
     - 0.13 / 0.17
     - 2.92 (2.98) / 3.01 (2.98)
     - 257 / 261
   * - A = 2000, kp = 5, ki = 3
     - 250
     - on / off
     - -11.89 (-1.21) / 0
     - 0.04 / 0.05
     - 1.16 (1.16) / 1.18 (1.15)
     - 100 / 104
   * - A = 800, kp = 8, ki = 9
     - 250
     - on / off
     - -11.89 (-1.21) / 0
     - 0.47 / 0.55
     - 1.11 (0.99) / 0.99 (1.07)
     - 12 / 11

At 1 kHz/s the aid makes no difference that the noise does not hide on an
eight-slot carrier, because its ramp lag without aid is 64 times smaller than
at one slot (0.008 degrees at kp = 8, ki = 9). With the beacon at 7 dB the
mean aid has the wrong sign over the 20 ms window, because R scatters more
than the rate that it measures (Beacon rate).

One-slot carriers at scale 1 (kp = 8, ki = 9, A = 800, 1 kHz/s, 1 kHz off)
that start together with the beacon show what the aid does before R has
settled.

.. list-table:: Run: ``model/loop_figures.py --case ramp --seed 1``
   :header-rows: 1

   * - Beacon and carrier noise
     - Aid
     - Lock held from (ms)
     - Phase error rms (deg)
   * - 80
     - on
     - 16.4 (36.8)
     - 1.26 (0.39)
   * - 80
     - off
     - 14.9 (14.8)
     - 0.59 (0.55)
   * - 250
     - on
     - 21.4 (52.2)
     - 1.82 (1.84)
   * - 250
     - off
     - 21.9 (22.3)
     - 1.24 (1.19)

Beacon rate
===========

The estimator starts its average from the first qualified write-back alone,
and R takes that value 128 write-backs later. Right after the beacon locks
that write-back carries the end of the pull-in, so the first R was -1,235,973
(1,303,670) at 17 dB against the true 11,259, and -2,649,745 in the second run
at 7 dB. The error then decays with the average's time constant of 2^w
write-backs (13.1 ms at w = 12 for a one-slot beacon).

.. list-table:: Largest abs(R - 11,259) after the beacon's lock, run ``model/loop_figures.py --case ramp --seed 1``
   :header-rows: 1

   * - Beacon
     - 0 to 10 ms
     - 10 to 30 ms
     - 30 to 60 ms
     - 60 to 100 ms
     - 100 to 150 ms
   * - A = 800, 17 dB
     - 1,265,935 (1,292,411)
     - 629,216 (599,601)
     - 137,815 (130,725)
     - 27,117 (26,098)
     - 21,596 (19,356)
   * - A = 800, 7 dB
     - 87,111 (2,661,004)
     - 89,145 (1,228,563)
     - 89,936 (220,124)
     - 101,462 (93,314)
     - 76,172 (121,349)

Once settled, R scatters because the average of the rate estimate is in effect
the beacon's frequency less its own slow average. Its standard deviation is
about 2^(4 - w) times the beacon's frequency jitter in 2^-36 cycle per sample,
so relative to the rate it is 2^-w times the jitter in Hz times fs divided by
the rate in Hz/s. The same relation makes an eight-slot beacon 64 times worse
than a one-slot beacon at the same SNR.

.. list-table:: Runs: ``model/loop_figures.py --case ramp``, ``--case noise`` and ``--case reselect``, seed 1
   :header-rows: 1

   * - Beacon
     - w
     - Frequency jitter (Hz rms)
     - R standard deviation, calculated
     - R standard deviation, measured
     - True rate
   * - One slot, 17 dB
     - 12
     - 9.9 (9.7)
     - 8,472 (8,304)
     - 7,100 (6,213)
     - 11,259
   * - One slot, 7 dB
     - 12
     - 35.0 (31.7)
     - 30,080 (27,230)
     - 33,792 (23,939)
     - 11,259
   * - One slot, 7 dB
     - 14
     -
     - 6,981 (7,003)
     - 9,809 (7,324)
     - 11,259
   * - Eight slots, 17 dB
     - 12
     -
     -
     - 6,736 (6,713)
     - 176

The scatter reaches aided carriers at their scales. With the beacon at 7 dB,
one-slot carriers at A = 800 and 17 dB started once R had settled gave these
errors over about 85 ms.

.. list-table:: Run: ``model/loop_figures.py --case noise --seed 1``
   :header-rows: 1

   * - Aid
     - Scale 1, kp = 8, ki = 9, rms (deg)
     - Scale 8, kp = 5, ki = 3, rms (deg)
   * - R averaged at w = 12
     - 1.58 (1.77)
     - 0.91 (0.88)
   * - R averaged at w = 14
     - 0.55 (0.66)
     - 0.91 (0.90)
   * - None (m = 0)
     - 0.56 (0.60)
     -
   * - Exact, R fixed at 11,259
     - 0.29 (0.34)
     - 0.89 (0.89)

No carrier slipped or lost lock after its acquisition in these runs.

Beacon events
=============

Each event below is compared with a run on the same noise without it, and the
noise is drawn in the tone's own frame so that the beacon sees the same noise
after a step. The beacon is one slot at A = 800 (kp = 5, ki = 3, kf = 4), at
2.2 kHz and 1 kHz/s when the event comes at 0.2 s, with w = 12. The aided
carriers are at A = 800 and 17 dB. The change of R is also given as Hz/s at
the beacon, which is the rate error of an aided carrier in the same band at
any slot count. The lasting part is taken from the estimator's average, and it
is back when it stays within 1,126 of the run without the event (10% of the
rate).

Phase step and lane gap
-----------------------

A gap of g beacon samples, such as a disabled lane, returns the beacon with a
phase error of g times its offset in cycles per sample (0.070 cycle for 10 and
0.28 cycle for 40 at 2.2 kHz).

.. list-table:: Run: ``model/loop_figures.py --case step --seed 1``, beacon at 17 dB
   :header-rows: 1

   * - Event
     - Beacon lock losses
     - Largest R change
     - Hz/s
     - Left after 5 ms
     - Back after (ms)
     - Scale 1 carrier, peak error (deg)
   * - None
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.9 to 1.0 (1.0 to 1.1)
   * - 90 degrees, three noise seeds
     - 0 (0, 0, 1)
     - -465,175 to -478,596 (-317,779 to +264,679)
     - -41,316 to -42,508
     - +112,894 to +122,083 (abs 113,598 to 149,216)
     - 65.4 to 66.4 (65.5 to 69.0)
     - 5.9 to 6.3 (5.9 to 8.2)
   * - 43 degrees (0.12 cycle)
     - 0
     - +292,755 (+205,485)
     - +26,002
     - -8,447 (-9,783)
     - 32.2 (33.6)
     - 2.2 (1.9)
   * - Gap of 10 samples
     - 0
     - +179,101 (+125,012)
     - +15,907
     - -3,201 (-3,200)
     - 18.7 (18.7)
     - 1.5 (1.3)
   * - Gap of 40 samples
     - 0
     - -458,275 (-321,118)
     - -40,703
     - +73,769 (+80,291)
     - 59.8 (60.9)
     - 3.9 (4.3)

The largest change comes from the beacon's frequency swing while it recovers,
which the average takes in and R publishes for 128 write-backs. What the
27-bit limit of d4 clips from a step above 1/8 cycle stays in the average and
decays with its time constant. Every aided carrier takes both as a rate error.
An eight-slot carrier at scale 1/64 (kp = 5, ki = 3) got an aid change of
-454 (+259) in 2^-36 cycle per sample per sample, -41,291 Hz/s, and its peak
phase error of 3.23 (3.47) degrees did not change. The one-slot carrier at
scale 8 with kp = 5 and ki = 3 did not change either. No aided carrier lost
lock or slipped.

With the beacon at 7 dB the 90 degree step unlocked the beacon in one of three
runs (all three with ``--seed 2``), for 247 to 387 write-backs. The R change was
up to 296,023 (442,185), the part left after 5 ms up to 207,411 (321,672), and
the average was back after 62 to 73 (66 to 79) ms. The scale 1 carrier then
peaked at 12.3 (15.6) degrees against 2.1 to 2.9 (3.1 to 3.8) without the
step, and did not lose lock.

Fade
----

The beacon at 17 dB fades to amplitude 0 for 6,000 samples, in five noise
seeds.

.. list-table:: Run: ``model/loop_figures.py --case fade --seed 1``
   :header-rows: 1

   * - Figure
     - Seed 1 runs
     - Seed 2 runs
   * - Write-backs into the fade until the lock is lost, all qualified
     - 35 to 50
     - 39 to 58
   * - Relock after the fade (ms)
     - 0.34 to 0.73
     - 0.49 to 0.98
   * - Largest R change
     - -116,301 to +227,628
     - -114,670 to +77,418
   * - Average change at the end of the fade, magnitude
     - 531 to 99,720
     - 1,689 to 72,226
   * - Back after, from the start of the fade (ms)
     - 72.1 to 89.9
     - 59.5 to 81.2
   * - Scale 1 carrier, peak error (deg), without the fade in parentheses
     - 2.7 to 9.3 (1.0 to 1.3)
     - 1.7 to 5.0 (0.9 to 1.1)

The carrier at scale 8 with kp = 5 and ki = 3 did not change, and no aided
carrier lost lock or slipped.

Reselection
-----------

An eight-slot beacon selected first (both beacons kp = 5, ki = 3, kf = 4, in
one band at 17 dB) gives R a standard deviation of 6,736 (6,713) against its
rate of 176. A one-slot carrier at scale 64 with kp = 8 and ki = 9 tracked with
it at 2.24 (1.37) degrees rms over the 12 ms after its lock, against about 0.6
unaided. At 60 ms the one-slot beacon
is selected. The first R is again a single rate estimate, 551,412
(-1,509,373), and the carrier's figures cover the 150 ms after the reselection.

.. list-table:: Run: ``model/loop_figures.py --case reselect --seed 1``
   :header-rows: 1

   * - Order
     - Peak error (deg)
     - Lock losses
     - Unlocked write-backs
     - Slips
   * - ``BEACON_SELECT`` written alone, scale 64 kept
     - 90.0 (90.0)
     - 1 (4)
     - 46,636 (44,626)
     - 1,207 (727)
   * - Scales written before the set, scale 1
     - 20.5 (56.8)
     - 0 (1)
     - 0 (4,978)
     - 0 (0)
   * - m = 0 before the set, scale 1 written 100 ms later (the interface's order)
     - 2.8 (3.7)
     - 0 (0)
     - 0 (0)
     - 0 (0)

The largest error of R against 11,259 was 540,153 (1,520,632) in the first
10 ms, 63,160 (167,561) from 30 to 60 ms and 19,995 (24,768) from 60 to
100 ms.

Lock detector of release 1.1
============================

Release 1.1 shrinks the lock detector's steps while a carrier is unlocked, so
that lock is declared only after N = 96 * 2^(kp - 5) hits in a row for kp of 6
to 10 (plan, Lock detector). The FLL still stops at the declaration. Each
figure below names its run. Release 1.0's figures come from the same script
on the frozen model, and 1.1's from the patched model in
``build/eco/src/model/``.

The gains case (``--case gains``, seed 1, seed 2 in parentheses) shows the
fault of 1.0 and its removal. The error is the NCO frequency error at the
first declaration.

.. list-table:: Run: ``--case gains``, release 1.0 against 1.1
   :header-rows: 1

   * - kp
     - ki
     - 1.0 error at lock (Hz)
     - 1.0 lock held from (ms)
     - 1.0 lock losses
     - 1.1 error at lock (Hz)
     - 1.1 lock held from (ms)
     - 1.1 lock losses
   * - 6
     - 4
     - 202 (212)
     - 1.4 (1.3)
     - 0 (0)
     - 32 (2)
     - 1.7 (1.6)
     - 0 (0)
   * - 6
     - 5
     - 74 (47)
     - 1.9 (1.9)
     - 0 (0)
     - 47 (46)
     - 2.2 (2.2)
     - 0 (0)
   * - 6
     - 6
     - -113 (-99)
     - 3.6 (3.5)
     - 0 (0)
     - -64 (-54)
     - 4.0 (3.9)
     - 0 (0)
   * - 7
     - 7
     - 13 (13)
     - 9.7 (9.2)
     - 0 (0)
     - 19 (23)
     - 10.7 (10.1)
     - 0 (0)
   * - 7
     - 8
     - -71 (-66)
     - 15.2 (15.1)
     - 0 (0)
     - -26 (-29)
     - 16.2 (16.0)
     - 0 (0)
   * - 8
     - 8
     - -364 (68)
     - 21.3 (20.2)
     - 1 (0)
     - 4 (2)
     - 23.4 (22.3)
     - 0 (0)
   * - 8
     - 9
     - -7 (-354)
     - 27.4 (28.0)
     - 0 (1)
     - 12 (7)
     - 29.5 (30.2)
     - 0 (0)
   * - 8
     - 10
     - -374 (-398)
     - 36.5 (35.2)
     - 2 (2)
     - -16 (-18)
     - 38.7 (37.4)
     - 0 (0)
   * - 9
     - 11
     - -362 (-351)
     - 50.6 (52.5)
     - 6 (6)
     - 0 (-4)
     - 55.7 (54.3)
     - 0 (0)
   * - 10
     - 13
     - -383 (-364)
     - 88.7 (82.5)
     - 15 (13)
     - -13 (-11)
     - 95.5 (87.4)
     - 0 (0)

Rows with kp of 5 and below are unchanged. No carrier of 1.1 loses lock after
its first declaration, and every error at the declaration lies within the
plan's bound D_lock (602 Hz at kp = 6, 150 Hz at kp = 8 and 38 Hz at
kp = 10, one slot). The rms and mean phase errors are unchanged within
0.02 degrees.

The worst case is swept by ``--case bound``: noiseless one-slot tones from
rest for all 22 gain rows of the interface, at amplitudes 300 and 1500, kf of
4 and 15, offsets of 0.75, 0.95 and 1.2 times D_lock and start phases of
-W - 0.032, -W + 0.032 and +W cycle, 36 cases a row. The table gives the rows
of damping 0.71 and the largest figures of the others.

.. list-table:: Run: ``--case bound --seed 1`` on release 1.1's and 1.0's model
   :header-rows: 1

   * - Rows
     - D_lock at one slot (Hz)
     - 1.1 largest error, of D_lock
     - 1.1 cases that lost lock
     - 1.0 largest error, of D_lock
     - 1.0 cases that lost lock
   * - kp 3 to 5 (7 rows)
     - 3,368 to 1,206
     - 0.52
     - 0
     - 0.52
     - 0
   * - kp 6, ki 5
     - 602
     - 0.33
     - 0
     - 0.74
     - 1
   * - kp 7, ki 7
     - 301
     - 0.33
     - 0
     - 1.27
     - 15
   * - kp 8, ki 9
     - 150
     - 0.33
     - 0
     - 1.30
     - 15
   * - kp 9, ki 11
     - 75
     - 0.33
     - 0
     - 1.29
     - 14
   * - kp 10, ki 13
     - 38
     - 0.33
     - 0
     - 1.27
     - 14
   * - All 22 rows
     - 3,368 to 38
     - 0.53 (kp 8, ki 10)
     - 0 of 792
     - 1.40 (kp 8, ki 8)
     - 176 of 792

In 1.1 the largest error came at about 0.75 D_lock of offset. A larger
offset made the loop slip and settle before the run of hits was complete. The
bound is therefore about twice the largest error seen. The sweep has no noise,
ramp, aid or negative offset, and no row outside the table.

Other cases, lock times and errors
----------------------------------

Every tracking error of the other cases (phase rms and mean, frequency rms and
mean, R and its scatter, the beacon events' peaks) is unchanged within 0.03
degrees and 1 Hz, apart from the cold aided carrier at 17 dB, whose rms fell
from 1.26 to 1.01 degrees (seed 1). The beacon (kp = 5) is unchanged. Lock
times of carriers with kp of 6 and above are later, because the run of hits
is longer, by 96 * (2^s - 1) samples at full hits (2.15 ms at kp = 8 for one
slot, 0.27 ms for eight) and more at 7 dB, where fewer samples are hits.

.. list-table:: Lock held from (ms), release 1.0 against 1.1, seed 1 (seed 2)
   :header-rows: 1

   * - Case and carrier
     - 1.0
     - 1.1
     - Change
   * - ``fll``, kp = 8, ki = 9, A = 800, kf = 0
     - 6.21 (5.66)
     - 8.27 (7.88)
     - +33% (+39%)
   * - ``fll``, same, kf = 2
     - 11.98 (12.18)
     - 14.19 (14.30)
     - +18% (+17%)
   * - ``fll``, same, kf = 4, 6 and 8
     - 26.5, 57.2, 93.4
     - 28.7, 59.3, 95.6
     - +8%, +4%, +2%
   * - ``fll``, same, A = 2000, kf = 0, 2, 4
     - 7.23, 5.07, 8.62
     - 9.66, 6.66, 10.77
     - +34%, +31%, +25%
   * - ``fll``, same, A = 2000, kf = 6, 8
     - 19.76, 43.58
     - 21.88, 45.73
     - +11%, +5%
   * - ``fll``, A = 800, kf = 0 to 8, kp = 5, ki = 3
     - 0.58 to 0.79
     - unchanged
     - 0
   * - ``fll`` range, kp = 8, ki = 9, 4,000 to 9,700 Hz
     - 40.4 to 58.5
     - 42.6 to 60.7
     - +4% to +5%
   * - ``ramp``, eight slots, kp = 8, ki = 9, noise 80, aid on and off
     - 0.46, 0.43
     - 0.72, 0.70
     - +57%, +63%
   * - ``ramp``, same, noise 250
     - 0.47, 0.55
     - 1.40, 1.43
     - +198%, +160%
   * - ``ramp``, one slot with the beacon, noise 80, aided and unaided
     - 16.44, 14.88
     - 19.62, 17.03
     - +19%, +14%
   * - ``ramp``, same, noise 250
     - 21.37, 21.90
     - 28.22, 29.44
     - +32%, +34%
   * - ``reselect``, scale 64 carrier, first lock after its start
     - 14.47 (15.24)
     - 16.62 (17.41)
     - +15% (+14%)

Fault 8 was measured again (``--case fll`` and ``--case ramp`` at A = 200 and
sigma = 80). No carrier holds its lock, as in 1.0, and with kp = 8 the carrier
no longer declares a lock at all, where 1.0 declared it and lost it again two
to four times. The fault stays.

FLL hand-over of release 1.3
============================

Release 1.3 stops the FLL once the accumulator reaches 3072 >> s, release
1.0's point, and keeps release 1.1's declaration (plan, Release 1.3 FLL
hand-over). Its figures come from the model with ``eco/metal_tests.patch``
applied after ``eco/tests.patch`` (``build/metal/src/model/`` after
``make metal-source``), run r16.

Acquisition against SNR
-----------------------

``--case acquire`` runs the rules of releases 1.0, 1.1 and 1.3 on the same
noise. The tone starts 2 kHz off on a 1 kHz/s ramp at A = 800, with kf = 4 and
the gain rows of damping 0.71. Each point has 100 runs of 125,000 samples
(0.4 s at one slot, 50 ms at eight). Held is the share of runs whose lock flag
is set at the last sample, with its 95% Wilson interval (about +-10 points at
50%). Lost counts the runs that lost lock after their first declaration. Two
rules are compared on the paired runs by an exact McNemar test. The sweep took
324 s on 8 processes. The table gives the points where the rules differ; at
every other point of kp 5 to 10 and 4 to 12 dB they hold alike.

.. list-table:: Run: ``--case acquire --seed 1``, held % (interval), runs lost after declaring
   :header-rows: 1

   * - Slots, kp, SNR
     - 1.0
     - 1.1
     - 1.3
   * - 1, kp 6, 5 dB
     - 9 (5-16), 100 lost
     - 0 (0-4)
     - 0 (0-4)
   * - 1, kp 7, 5 dB
     - 6 (3-12), 100 lost
     - 0 (0-4)
     - 0 (0-4)
   * - 1, kp 9, 6 dB
     - 100, 48 lost
     - 0 (0-4)
     - 100, 2 lost
   * - 1, kp 10, 6 dB
     - 34 (25-44), 100 lost
     - 0 (0-4)
     - 14 (9-22), 46 lost
   * - 1, kp 10, 7 dB
     - 99 (95-100), 86 lost
     - 0 (0-4)
     - 99 (95-100), 0 lost
   * - 1, kp 10, 8 dB
     - 100, 97 lost
     - 22 (15-31), 11 lost
     - 100, 0 lost
   * - 8, kp 6, 5 dB
     - 9 (5-16), 100 lost
     - 0 (0-4)
     - 0 (0-4)
   * - 8, kp 9, 6 dB
     - 100, 32 lost
     - 1 (0-5)
     - 100, 1 lost
   * - 8, kp 10, 6 dB
     - 90 (83-94), 71 lost
     - 0 (0-4)
     - 81 (72-87), 0 lost
   * - 8, kp 10, 8 dB
     - 100, 97 lost
     - 34 (25-44), 7 lost
     - 100, 0 lost

The model reproduces DR-26 beyond the interval at eleven points, the worst
being kp = 10 at 7 dB and kp = 9 at 6 dB, where release 1.1 holds lock in no
run and release 1.0 in 99 to 100. Release 1.3 holds as release 1.0 does at
every point from 6 dB up, except kp = 10 at 6 dB and one slot (14% against
34%, p = 0.0008), and at 5 dB for kp 6 and 7, where release 1.0 holds 6 to 9%.
At all three points every run of release 1.0 lost lock again after declaring
it, and its held share is a flag that keeps switching. Only about three
quarters of the samples are hits there, the level at which the detector stops
climbing. Counted as locked without a break through the last 100 ms, every
rule, 1.0 included, holds none of the runs at kp = 10, 6 dB and one slot.
Release 1.3 loses lock after its declaration only at 6 dB and below (kp 9 and
10) and in the rows of kp 5 to 7 at 5 and 6 dB that lose it under every rule.

Hand-over levels of 2048, 1536 and 1024 in place of 3072 were swept at kp 8
to 10 and 5 to 12 dB on the same runs. None differs from 3072 at p < 0.05 in
held share at any point, each is below release 1.0 at the same three points,
and each lower level declares lock later at one slot (1 to 3 ms at kp 9 and 10
for 2048, 5 to 8 ms for 1024). The bound case holds at every level. The
specification keeps 3072, and the points below release 1.0 are listed in
``signoff/pending`` as ``loop_acquisition``.

Relock after a loss
-------------------

After a loss of lock, A lies between 928 and 1023 and the FLL of release 1.3
stays off until A falls below 3072 >> s (plan, Release 1.3 FLL hand-over).
``--case relock`` measures what that costs. Each carrier starts as in
``acquire`` and runs under release 1.3 until every run has held lock for 8
loop time constants. It then takes a frequency step of 300 Hz or 1 kHz times
its slot count, and every rule continues from that same state on the same
noise for 125,000 samples. Every run of every point lost its lock at the
step. The run took 157 s on 6 processes (run r16).

.. list-table:: Run: ``--case relock --seed 1``, one slot, median time from the step to the held declaration (ms), runs relocked of 100
   :header-rows: 1

   * - kp, SNR, step
     - 1.0
     - 1.1
     - 1.3
     - FLL off after the loss (1.3, samples)
   * - 8, 17 dB, 300 Hz
     - 3.73
     - 5.90
     - 5.90
     - 52
   * - 9, 17 dB, 1 kHz
     - 38.15
     - 41.22
     - 43.38
     - 195
   * - 10, 17 dB, 300 Hz
     - 46.18
     - 52.80
     - 58.90
     - 299
   * - 10, 17 dB, 1 kHz
     - 72.01
     - 76.01
     - 83.95
     - 483
   * - 10, 8 dB, 300 Hz
     - 66.53
     - 26 relocked
     - 89.02
     - 465
   * - 10, 8 dB, 1 kHz
     - 87.68
     - 23 relocked
     - 110.96
     - 482

Release 1.3 relocks in every run, as release 1.0 does, where release 1.1
relocks in only 23 to 38 of 100 at kp = 10 and 8 dB. It relocks 10 to 13%
later than release 1.1 at kp = 10 and 17 dB, and 5 to 6% later at kp = 9 with
the larger step, because of the stretch with the FLL off. Against release 1.0
it is 13 to 88% later at every point, mostly from release 1.1's longer run of
hits, which release 1.1 shows as well. Eight slots give the same shares and
proportions.

Bound, losses and lock times
----------------------------

``--case bound`` gives the same figures as release 1.1: every one of the 792
cases declares lock within 0.53 of D_lock (kp 10, ki 14) and none loses it. No
carrier of ``--case gains``, ``fll``, ``ramp`` or ``reselect`` with kp of 6 and
above loses lock after its first declaration. The carriers that lose it are
the kp = 5 carriers at A = 200, the pull-in from beyond the NCO range, and the
reselection event, as in releases 1.0 and 1.1.

Lock times stay close to release 1.1's, because the longer run of hits before
the declaration sets them, not the FLL. Release 1.3 is earlier than 1.1 only
at low SNR, where 1.1's FLL noise delayed the pull-in.

.. list-table:: Lock held from (ms), seed 1 (seed 2 in parentheses)
   :header-rows: 1

   * - Case and carrier
     - 1.0
     - 1.1
     - 1.3
     - 1.3 against 1.0
   * - ``gains``, kp 6, ki 4 to 6
     - 1.4, 1.9, 3.6
     - 1.7, 2.2, 4.0
     - 1.7, 2.2, 4.0
     - +21%, +16%, +11%
   * - ``gains``, kp 7 and 8, ki 7 to 10
     - 9.7 to 36.5
     - 10.7 to 38.7
     - 10.7 to 38.7
     - +6% to +10%
   * - ``gains``, kp 9, ki 11
     - 50.6 (52.5)
     - 55.7 (54.3)
     - 55.3 (57.2)
     - +9% (+9%)
   * - ``gains``, kp 10, ki 13
     - 88.7 (82.5)
     - 95.5 (87.4)
     - 98.7 (91.1)
     - +11% (+10%)
   * - ``fll``, kp 8, A = 800, kf = 0 to 8
     - 6.21 to 93.43
     - 8.27 to 95.60
     - 8.54 to 95.60
     - +38% to +2%
   * - ``fll``, kp 8, A = 2000, kf = 0 to 8
     - 7.23 to 43.58
     - 9.66 to 45.73
     - 9.50 to 45.73
     - +43% to +5%
   * - ``ramp``, eight slots, kp 8, noise 80, aid on and off
     - 0.46, 0.43
     - 0.72, 0.70
     - 0.73, 0.70
     - +59%, +63%
   * - ``ramp``, same, noise 250
     - 0.47, 0.55
     - 1.40, 1.43
     - 1.29, 1.40
     - +174%, +155%
   * - ``ramp``, one slot with the beacon, noise 80 and 250
     - 14.88 to 21.90
     - 17.03 to 29.44
     - 17.05 to 27.56
     - +15% to +27%
   * - ``reselect``, scale 64 carrier
     - 14.47
     - 16.62
     - 16.62
     - +15%

The lock times therefore still miss the 10% target of ``loop_lock_time``, by
up to 43% at one slot and 174% at eight slots at 7 dB, and the row stays in
``signoff/pending`` with these figures. Rows with kp of 5 and below are
unchanged in every release.

Faults
======

Release 1.0's RTL is frozen, so each fault is listed with its figure and run.
Release 1.1 removes fault 7 and adds faults 10 and 11. Release 1.3 removes
most of fault 11 and keeps fault 10.

#. The first R after a selection, and after the beacon's first lock, is one
   rate estimate taken alone. It was 49 to 235 times the true rate in the
   runs, with either sign, and takes about 60 ms at w = 12 to fall to R's own
   scatter. With the new scales written before ``beacon_enable`` is set, the
   order that the interface gave before these runs, a one-slot carrier at
   scale 1 with kp = 8 and ki = 9 reached 56.8 degrees and was unlocked for
   16 ms (``--case reselect --seed 2``). You avoid it by keeping m = 0 on the
   aided carriers until about 8 * 2^w write-backs of the beacon after
   ``beacon_enable`` is set (105 ms at w = 12 for a one-slot beacon). That kept
   the same carrier within 3.7 degrees, and the interface now gives that
   order.
#. R scatters by about 2^(4 - w) times the beacon's frequency jitter. At
   w = 12 its standard deviation was 55 to 63% of a 1 kHz/s rate with the
   beacon at 17 dB and 210 to 330% at 7 dB. With the beacon at 7 dB and w = 12, the aid made a carrier at scale 1
   with kp = 8 and ki = 9 worse than no aid (1.58 and 1.77 degrees rms against
   0.56 and 0.60, ``--case noise``). At w = 14 it only matched no aid.
#. The aid delays the lock of a narrow carrier that starts with the beacon,
   from 14.9 to 36.8 ms at 17 dB and from 22.3 to 52.2 ms at 7 dB in the
   second run (``--case ramp``), because of the first R.
#. An eight-slot beacon's R scatters 38 times its own rate at 17 dB and
   w = 12 (``--case reselect``), because the rate per sample falls with the
   square of the slot count while the frequency jitter per sample does not.
   Select a one-slot beacon.
#. A beacon phase step of 90 degrees, or a gap of 40 samples at 2.2 kHz,
   changes R by up to 43 kHz/s for a publication and leaves 10 to 13 kHz/s in
   the average, which every aided carrier takes at its scale for about 65 ms
   (``--case step``). The beacon at 17 dB stays locked, so the estimator takes
   the whole recovery. A carrier at scale 1 with kp = 8 and ki = 9 peaked at
   8.2 degrees, and at 15.6 degrees with the beacon at 7 dB.
#. A fade keeps the beacon locked for 35 to 58 write-backs, all qualified, so
   the average takes up to 20 kHz/s of noise and is back after 60 to 90 ms
   (``--case fade``).
#. Release 1.0 only: lock is declared with up to about 480 Hz of residual
   offset at one slot, and the FLL stops then. Carriers with kp of 8 or more
   had 351 to 398 Hz left at their first lock, lost lock and relocked up to
   15 times, and held lock only 20 to 89 ms after the start
   (``--case gains``). Release 1.1 removes it (Lock detector of release 1.1).
#. The lock flag does not hold at 4.9 dB (A = 200, sigma = 80) although the
   loop tracks with 4 degrees rms, because the detector needs more than 75%
   hits (``--case fll`` and ``--case ramp``). The FLL then never stops, and
   such a beacon never publishes R.
#. An offset beyond the NCO range of +-9,766 Hz at one slot is not held, and F
   ends 1 to 2.7 kHz off (``--case fll``). This is the documented range limit,
   not a new fault.
#. Release 1.1 declares lock later on carriers with kp of 6 and above, by
   96 * (2^s - 1) samples of hits, which the bound on the frequency error
   needs. Lock came up to 34% later at one slot, and up to three times later
   for eight-slot carriers at 7 dB (Lock detector of release 1.1). In release
   1.3 it comes up to 43% later at one slot and 174% later at eight slots
   (FLL hand-over of release 1.3).
#. Release 1.1's narrow loops acquire less often at low SNR, because the FLL
   runs until the longer run of hits is complete. The design review found, on
   its own model of the plan, that kp = 10, ki = 13 at 8 dB declared lock in
   3 of 6 runs against 6 of 6 in 1.0, and at 6 dB in none against 5 of 6
   (design review, DR-26). The acquisition sweep of run r16 reproduces it at
   eleven points. Release 1.3 hands the FLL over at release 1.0's point and
   holds lock as release 1.0 does from 6 dB up, except kp = 10 at 6 dB and one
   slot (14% against 34%), and at 5 dB for kp 6 and 7 (0 against 6 to 9%),
   where every run of release 1.0 loses its lock again (FLL hand-over of
   release 1.3).
#. Release 1.3 only: after a loss of lock the FLL stays off until the
   accumulator falls below the hand-over level, about 300 to 480 samples at
   kp = 10, so a carrier relocks 10 to 13% later than in release 1.1 at kp =
   10 and 17 dB (``--case relock``). At 8 dB it relocks in every run, where
   release 1.1 relocks in 23 to 38 of 100.

Not measured
============

* The RTL itself. The figures come from the model, which the testbench holds
  the RTL to bit for bit on its own cases only.
* BPSK or other data on the tones, ramps other than 1 kHz/s, Doppler
  acceleration, and negative offsets.
* Noise other than white Gaussian noise per rail, and any interaction between
  slots of the channelizer.
* Lock time against offset for eight-slot carriers (only 2 kHz), and kf at
  eight slots.
* w other than 12 and 14, an eight-slot beacon at any w but 12, and a beacon
  with gains other than kp = 5, ki = 3, kf = 4.
* Fades of other lengths, F wrapping on a locked beacon, unlocks of the beacon
  at particular counts, restarts of the beacon, and collisions.
* More than two noise seeds for most rows, and more than three for the step
  of 90 degrees and five for the fade. The spread between the seeds is given
  where it was measured.
* Amplitudes other than 800 for the aided one-slot carriers and the beacon
  in the event runs.
