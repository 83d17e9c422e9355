===================================
r04: first routed runs and sign-off
===================================

The design went through the clock tree, routing, fill and the GDS merge, and
the sign-off command ran on it in full twice. The first routed layout
(commit 3519ebb) used the clock tree as first written. The second used the
rebalanced tree of commit 06130e9 on the same placement, because a stage
timestamp had been set ahead by hand and make kept the older placed database.
That placement came from the RTL before commit 4200c0f.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - clk insertion at ss, min to max (ns)
     - 1.896 to 2.785
     - 2.353 to 2.611
   * - clk skew at ss (ns), limit 0.6
     - 0.890
     - 0.259
   * - Setup slack, sign-off (ns)
     - met
     - +0.619
   * - Hold slack, sign-off (ns)
     - met
     - +0.050
   * - Router violations
     - 0
     - 0
   * - Sign-off checks failed
     - electrical, antenna, clocks, gatesim, rtl
     - antenna, gatesim, record

Causes and fixes:

* The first tree grouped leaf clusters by count, so channel and band clusters
  shared nets that crossed an SRAM row, and clusters of one to three sinks ran
  0.2 ns early. Clusters are now merged and balanced by place, and each
  channel has its own subtree (commit 06130e9).
* electrical: 77 pins on the scan_en tree were over the 0.75 ns slew limit.
  The resizer leaves nets alone that case analysis holds constant. The repair
  now lifts the case values of scan_en and test_mode (commit 77de523).
* electrical: three channel inputs met logic with no buffer. Every port now
  gets a buffer beside its pin after stitching.
* rtl: 97 registers failed to match, because the lane kept a valid pipeline
  that equalled the carriers-in-flight list bit for bit. The sign-off
  comparison merges such registers on the RTL side only. The pipeline now
  reads the in-flight list (commit 4200c0f).
* antenna: five to eight nets broke the met4 side-area ratio in the sign-off
  check while the flow's own check found none. The kit's cell LEF gives the
  antenna diode's pin a gate area of 0.4347 um2 besides its diffusion, so the
  flow counted every diode it added as extra gate and saw ratios 3.7 times
  lower (892 against 3,332 on one net). The flow now reads a copy of the cell
  LEF without that gate area.
* gatesim: every run failed with "unknown script operation 124". The bench
  reads its script until an operation 0, and the script files had no closing
  word, so the random fill of gate-level simulation ran past their end.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
     fail nets: 5 nets break an antenna rule: scan_in[1] on met4 at
     load_slew7015/A (ratio 4968.25, at most 2773.88), ...
   FAIL  gatesim      0 of 22 items passed
     fail synth/test=workload: fails from seed1, seed2, seed3, ones:
     BENCH FAIL: unknown script operation 124
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed

The drop analysis of these runs fed the grid over all its met5 pin shapes.
The specification feeds the straps at their west and east ends only, which
the configuration now states, so the drop figure of these runs is not the
specification's and is not quoted.
