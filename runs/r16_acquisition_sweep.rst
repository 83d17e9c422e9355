==============================================
r16: acquisition against SNR and the hand-over
==============================================

Design review DR-26 found, on the review's own model, that a narrow loop of
release 1.1 acquires less often at low SNR. This run measured it on the
project's model before any RTL of release 1.3 was written, chose the hand-over
level, and measured release 1.3's loop figures against release 1.0's.

Sweep
-----

``model/loop_figures.py --case acquire --seed 1`` (release 1.3's copy in
``build/metal/src/model/``) runs releases 1.0, 1.1 and 1.3 on the same noise:
gain rows of damping 0.71 from kp 5 to 10 with kf = 4, one and eight slots, 4
to 12 dB, 100 runs of 125,000 samples a point, 32,400 runs in all. A NumPy
batch model steps all runs of a width and gain row at once. Before the sweep
it is held bit for bit to ``step_carrier`` on seven runs (48,000 samples, 4
and 6 dB, kp 5, 8 and 10), and during development it was also held to the
frozen models of releases 1.0 and 1.1. The same comparison against the wrong
release's model stopped the case at the first differing sample (run 5,
sample 200, in phase, freq and integ). The sweep took 324 s on 8 processes,
and a second run gave the same tables.

.. code-block:: text

   kp  ki  SNR dB  sigma  1.0 held %   1.0 lock ms  1.1 held %  1.1 lock ms  1.3 held %   1.3 lock ms  1.3-1.0 (p)
   10  13       6    284  34 (25-44)        101.43     0 (0-4)            -  14 (9-22)         299.57  -20 (0.00082)
   10  13       7    253  99 (95-100)        69.32     0 (0-4)            -  99 (95-100)       148.93   +0 (1)
   10  13       8    225  100 (96-100)       59.06  22 (15-31)       256.54  100 (96-100)      120.70   +0 (1)
    9  11       6    284  100 (96-100)       70.15     0 (0-4)            -  100 (96-100)      113.08   +0 (1)

The model reproduces DR-26 at eleven points beyond the interval (exact
McNemar on the paired runs, p < 0.05). Release 1.3 is below release 1.0 at
three points: kp 10 at 6 dB and one slot, and kp 6 at 5 dB (both widths),
with kp 7 at 5 dB and one slot just below at p = 0.031 with overlapping
intervals. At all of them every run of release 1.0 lost its lock again after
declaring it.

Hand-over level
---------------

Levels of 2048, 1536 and 1024 in place of 3072 were swept from a scratch copy
of the same script at kp 8 to 10 and 5 to 12 dB, on the same runs (28,800
runs, 229 s), and at kp 5 to 7 and 4 to 7 dB (16,800 runs, 142 s).

.. list-table:: kp 10, one slot, 6 dB: held % (interval), declared, lost after declaring
   :header-rows: 1

   * - 1.0
     - 1.1
     - 3072
     - 2048
     - 1536
     - 1024
   * - 34 (25-44), 100, 100
     - 0, 0, 0
     - 14 (9-22), 55, 46
     - 16 (10-24), 54, 43
     - 14 (9-22), 65, 54
     - 11 (6-19), 61, 56

No level differs from 3072 at p < 0.05 anywhere, and each is below 1.0 at the
same three points. Each lower level declares lock later at one slot (kp 9 and
10, 9 to 12 dB: 1 to 3 ms for 2048, 5 to 8 ms for 1024, p below 0.005), and the
bound case holds at every level (largest error 0.530 to 0.531 of D_lock, no
loss). Counted as locked without a break through the last 100 ms, no rule
holds any run at kp 10, 6 dB and one slot. The specification keeps 3072. The
three points stay in ``signoff/pending`` as ``loop_acquisition``, since the
hand-over levels tried do not change them and the detector's 75% hit
threshold at that SNR sets them.

Loop figures of release 1.3
---------------------------

``--case gains`` (seeds 1 and 2), ``fll``, ``ramp``, ``reselect`` and
``bound`` ran on release 1.3's model, and the frozen scripts on releases 1.0
and 1.1 reproduced the figures of the loop figures. The bound case gives 0 of
792 cases losing lock and a largest error of 0.53 of D_lock, as release 1.1.
No carrier with kp of 6 and above loses lock after its first declaration.
Lock times are within about 1% of release 1.1's at 17 dB and 4 to 9% earlier
at 7 dB, and still up to 43% later than release 1.0's at one slot and 174%
at eight slots, so ``loop_lock_time`` stays in ``signoff/pending`` with the
new figures.

Relock
------

The review of the fix (DR-42) found that after a loss of lock the FLL of
release 1.3 stays off until the accumulator falls below the level.
``--case relock`` steps locked carriers by 300 Hz or 1 kHz times their slot
count and runs every rule from the same state on the same noise (7,200 runs,
135 s on 6 processes). Its batch model is held to ``step_carrier`` across the
step, the loss, the stretch with the FLL off and the relock first. Every run
lost its lock and release 1.3 relocked in every run. At kp = 10 and 17 dB it
relocked 10 to 13% later than release 1.1 (median stretch with the FLL off
299 to 483 samples), and at kp = 10 and 8 dB release 1.1 relocked in only 23
to 38 of 100 runs. The stretch stays, listed in the loop figures.

Not run: the cases ``step``, ``noise`` and ``fade`` on release 1.3's model,
seeds other than 1 for the sweep, and SNR below 4 dB.
