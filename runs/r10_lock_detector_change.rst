=====================================================
r10: lock detector change of release 1.1 on the model
=====================================================

Release 1.0 declares lock after 96 hits in a row at every kp, and its FLL
stops at the declaration. A phasor that still turns can sweep the 53 degree
hit window in 96 samples, so narrow loops were declared locked with 351 to
398 Hz left at one slot and then lost their lock, up to 15 times at kp = 10
(fault 7 of the loop figures). The change of 1.1 lengthens the run of hits
for narrow loops so that the declaration comes within the PLL's hold-in range.
Three rules were tried on the model, each with the loop figures of both seeds
against release 1.0's.

Attempts
========

1. s = kp - 6 on every sample, so N = 96 * 2^(kp - 6). In the gains case
   every row held its first lock and the error at the declaration was at most
   50 Hz. The independent review of this proposal (design review, DR-25 to
   DR-33) showed on its own model of the plan that the stated bound 2W / N
   left out the proportional path, and that noiseless tones at the window's
   edge were declared locked with 228 Hz at kp = 7 and lost their lock 90
   samples later. It also showed that a locked carrier kept its flag 2^s
   times longer after losing its tone (1,024 samples at kp of 11 and above),
   which let a fading beacon feed noise into R (DR-27, DR-28). Lock held
   from 7.04 ms against 6.21 ms in 1.0 (kp = 8, ki = 9, A = 800, kf = 0,
   ``--case fll``), and 8.35 against 7.23 ms at A = 2000.
2. The same s, applied only while the lock as read is 0. A locked carrier
   then keeps the full steps and loses its lock after 32 misses, as in 1.0.
   This removes DR-27 and DR-28 but not DR-25. The bench's lock case was
   generated and passed on this rule before it was replaced.
3. s = kp - 5, applied only while unlocked, the rule of 1.1. N doubles for
   kp of 6 to 9, and the bound is 2W / (N - 1) + Kp W = 0.123 Kp.

Result of the rule of 1.1
=========================

``model/loop_figures.py --case gains`` (seed 1, seed 2 in parentheses):

.. code-block:: text

   kp ki  1.0: error at lock, held from, losses   1.1: error at lock, held from, losses
    8  8  -364 (68) Hz, 21.3 (20.2) ms, 1 (0)      4 (2) Hz, 23.4 (22.3) ms, 0 (0)
    8 10  -374 (-398) Hz, 36.5 (35.2) ms, 2 (2)    -16 (-18) Hz, 38.7 (37.4) ms, 0 (0)
    9 11  -362 (-351) Hz, 50.6 (52.5) ms, 6 (6)    0 (-4) Hz, 55.7 (54.3) ms, 0 (0)
   10 13  -383 (-364) Hz, 88.7 (82.5) ms, 15 (13)  -13 (-11) Hz, 95.5 (87.4) ms, 0 (0)

``--case bound`` (added for this run) swept noiseless tones over all 22 gain
rows of the interface, at two amplitudes, two kf, three offsets and three
start phases. Release 1.1 stayed within 0.53 of the bound in every case and
lost no lock in 792 cases. Release 1.0 exceeded the bound by 1.23 to 1.40
times at kp of 7 to 10 and lost lock in 176 cases. The tables are in the loop
figures (Lock detector of release 1.1).

Tracking errors are unchanged within 0.03 degrees and 1 Hz in every case.
The beacon (kp = 5) is unchanged. Fault 8 stays: at A = 200 and sigma = 80 no
carrier holds its lock.

Target missed
=============

Release 1.1's targets keep every other case's lock times within 10% of 1.0's.
Every carrier with kp of 6 and above needs 96 * (2^s - 1) more hits before
its lock, 672 samples at kp = 8 (2.15 ms for one slot). All three rules add
such a run, because the bound on the error at the declaration needs it. Lock
held from these times later (seed 1):

.. code-block:: text

   case and carrier                               1.0 ms      1.1 ms      change
   fll kp 8 ki 9, A 800, kf 0                      6.21        8.27       +33%
   fll kp 8 ki 9, A 2000, kf 0 / 2 / 4             7.23 / 5.07 / 8.62   9.66 / 6.66 / 10.77   +34% / +31% / +25%
   ramp eight slots kp 8 ki 9, noise 80, aid on    0.46        0.72       +57%
   ramp eight slots kp 8 ki 9, noise 250, aid on   0.47        1.40       +198%
   ramp one slot with the beacon, noise 250        21.37       28.22      +32%

With attempt 1 the same rows were +13%, +15%, +7% and up to +30%, so no rule
that bounds the error met this target. It stands in ``signoff/pending`` as
``loop_lock_time``, and release 1.1 is not signed off against it.

Not run
=======

No sweep against SNR on the project's model (DR-26 rests on the review's own
model). No eight-slot or aided carrier in ``--case bound``. The RTL is held
to the model by the bench only on its own cases (run r11).
