====
Runs
====

Each row is a run that decided something. The commit is the one whose RTL,
constraints and flow scripts the run used. Slack is at ss 1.60 V 100 C unless a
note says otherwise, with 5% OCV and 0.4 ns setup uncertainty. A record of each
run follows the table.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records:

- `r01: first synthesis <r01_first_synthesis.rst>`_
- `r02: first placement <r02_first_placement.rst>`_
- `r03: placement after the estimator split <r03_estimator_split.rst>`_
- `r04: first routed runs and sign-off <r04_first_routed.rst>`_
- `r05: second loop filter, beacon averaging and full sign-off <r05_loop_review_and_signoff.rst>`_
- `r06: sign-off pass <r06_signoff_pass.rst>`_
- `r07: 2:1 die and global-route overflow at the SRAM faces <r07_outline_and_congestion.rst>`_
- `r08: ECO stage, views, SRAM budgets and sign-off <r08_eco_stage_and_signoff.rst>`_
- `r09: release 1.0 from a clean clone <r09_release.rst>`_
- `r10: lock detector change of release 1.1 on the model <r10_lock_detector_change.rst>`_
- `r11: functional ECO of release 1.1 and its sign-off <r11_functional_eco.rst>`_
- `r12: views of release 1.1 and the views' extraction <r12_views_of_release_1v1.rst>`_
- `r13: both releases from a clean clone <r13_release_1v1.rst>`_
- `r14: spare cells of release 1.2 <r14_spare_cells.rst>`_
- `r15: three releases from a clean clone <r15_three_releases.rst>`_
- `r16: acquisition against SNR and the hand-over <r16_acquisition_sweep.rst>`_
- `r17: metal-only fix of release 1.3 <r17_metal_fix.rst>`_
- `r18: four releases from a clean clone <r18_four_releases.rst>`_
- `r19: release 1.4, power recovery <r19_power_recovery.rst>`_
- `r20: release 1.5, the 100 MHz grade <r20_speed_grade.rst>`_
- `r21: make signoff of both grades, clean clone <r21_make_signoff.rst>`_
- `r22: hashes of 1.4 and 1.5, and the compact floorplan <r22_compact_floorplan.rst>`_
- `r23: sign-off of release 1.6 <r23_compact_signoff.rst>`_
- `r24: make signoff of releases 1.5 and 1.6, clean clone <r24_make_signoff.rst>`_
- `r25: release 1.6's hash and its SRAM clock pins measured <r25_sram_clock_cause.rst>`_
- `r26: release 1.7, the SRAM clock drivers <r26_sram_clock_eco.rst>`_
- `r27: make signoff of releases 1.5 and 1.7, clean clone <r27_make_signoff.rst>`_
- `r28: release 1.7 rebuilt, and the station reset case on its RTL <r28_station_reset_case.rst>`_
- `r29: release 1.8, the stations' core reset fix <r29_station_reset_eco.rst>`_
- `r30: make signoff of releases 1.5 and 1.8, clean clone, and CI <r30_make_signoff.rst>`_
- `r31: releases 1.9 and 1.10, the station fix on both grades <r31_station_reset_grades.rst>`_
- `r32: releases 1.9 and 1.10 at the release bars, and CI <r32_release_signoff_grades.rst>`_
- `r33: the ring reset bench, and a ring station fault that CI missed <r33_ring_reset_bench.rst>`_
