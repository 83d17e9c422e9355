==================================================
r11: functional ECO of release 1.1 and its sign-off
==================================================

``make eco-finish`` built release 1.1 on release 1.0's routed database
(``build/pnr/7_final.odb``) and ``signoff run signoff/doppler_tracker_eco.toml``
signed it off, in the project with 8 threads. The runs below decided the
scripts of the patch stage.

Patch
=====

The patched RTL was synthesized with the release's settings (33,976 cells
against 1.0's 33,638). A structural comparison of the registers' cones found
4,981 registers changed, because a small change moves the synthesis mapping
far outside it. ``flow/eco_patch.py`` therefore compares the next-state
functions by bit-parallel random simulation (4,096 patterns, leaves seeded by
register name), and counts a register that reads a new register as changed.
It found exactly the 26 registers of the update stage (``accumulator_result``
and ``lock_result`` at edge 13 of both lanes) and 54 new registers
(``step_shift``), with 159 cone cells to bring in and 75 cells in the old
cones. The sign-off command's equivalence check then proved the routed netlist
equal to the patched netlist.

Layout of the patch
===================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - Seen
     - Fix
   * - New registers at the middle of their cones, one per clock leaf
     - The 27 registers of a lane clustered, and the nearest free leaves lay
       up to 283 um away
     - Each register is placed beside its leaf (at most two new registers
       and ten sinks a leaf), and the cone cells follow
   * - Each register stitched after its nearest scan flop
     - Chains of 1,323 to 1,355 flops; the floorplan check allows a spread
       of 13
     - Chains traced through hold buffers and inverters, and the chain's
       growth bounded
   * - Growth bounded to one register over the least grown chain
     - Scan wires up to 1.37 mm, 112 repairs in the timing ECO stage and 3
       slew violations left; the trace also broke at a ``bufbuf_8``, which
       made a false chain of 38
     - ``bufbuf`` followed; growth bounded to twelve over the least
   * - Growth bounded to twelve
     - Chains of 1,318 to 1,331, scan wires up to 548 um, no slew violation
       left
     -
   * - Timing ECO stage on the patch
     - It resized ``rebuffer530`` of release 1.0 (inv_2 to inv_4), which
       then moved, and the frozen check failed on placement (sign-off run
       ``eco_full3``)
     - Every start cell is marked not to be touched before the stage, so
       repairs use new cells and buffers
   * - Start cells untouched, new registers on ``sdfxtp_1`` (run
       ``eco_full4``)
     - The stage added 58 slew buffers on the new registers' long outputs,
       and sign-off counted 271 added cells against the goal of 250
     - New registers on the drive-4 twin (kept)

The kept patch stage, from ``build/eco/pnr/6_patch.log`` and
``6_eco.log`` (commit 850c3b1):

.. code-block:: text

   functional_eco: 26 register inputs connected to new logic
   functional_eco: 75 cells removed
   functional_eco: 42909 cells of the start layout marked not to be touched
   functional_eco: registers added to the chains: 3 3 13 13 13 9 0
   functional_eco: 385 nets to route again
   figure router_violations 0
   eco: 24 changes
   eco: after func slow setup slack 0.006 ns
   eco: after func fast hold slack 0.099 ns
   eco: after func slew violations 0

The setup miss before the stage was the new path from ``lock_pipe[12]``
through the step choice to the accumulator's update. Sizing of new cells and
buffers closed it on the router's extraction, which reads setup lower than
sign-off's.

Sign-off
========

An earlier layout with the same RTL (chains not yet balanced, run
``eco_full2``) gave SIGNOFF PASS with setup +0.260 ns and hold +0.052 ns. The
kept layout gave SIGNOFF PASS with ``--record`` in the project:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed, 1678 s
   PASS  goals        8 of 8 items passed
         cells_added 236 (at most 250), cells_removed 75 (at most 75),
         cells_resized 0 (at most 20), nets_rerouted 580 (at most 700)
   PASS  faults       1 of 1 items passed
   figures: synth_cells=33976 cell_area_um2=5.8814e+05 power_mw=147.43
   setup_slack_ns=0.15872 hold_slack_ns=0.06469
   SIGNOFF PASS doppler_tracker_eco: 31 passed; not applicable: rebuilt,
   levels, record

.. list-table:: Release 1.0 (run r09) against 1.1 (this run)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, hold (ns)
     - +0.497, +0.065
     - +0.159, +0.065
   * - Cell area (um2)
     - 585,420
     - 588,140
   * - Power at tt (mW)
     - 147.03
     - 147.43
   * - Drop VDD, VSS
     - 0.52%, 0.51%
     - 0.52%, 0.52%
   * - Clock-pin slew at tt (ps)
     - 139.5
     - 147.7
   * - clk insertion and skew at ss (own check, ns)
     - 2.587 to 2.798, 0.211
     - 2.587 to 2.798, 0.211
   * - Hold buffers
     - 0.44%
     - 0.44%
   * - Scan chains on clk
     - 7 x 1,318
     - 1,318 to 1,331

The worst setup path of 1.1 is the new one from ``lock_pipe[12]`` through the
step choice to the accumulator's update, which the ECO repaired with sized and
added cells only. The own checks of ``make eco-checks`` passed on this layout:
floorplan and 2:1 die (on ``6_eco.def``, before fill), scan trace and shift,
reset X on the patched RTL and the routed netlist, clock report, hold share,
approved cells, the views check at ss and ff with its fault, the abstract and
the parasitics (run r12).

The fault ``release_1v0_rtl`` builds the sources without the RTL patch, and the
bench then fails as it must:

.. code-block:: text

   caught by bench:run/test=lock,cases=cases: BENCH FAIL: lane 0 monitor
   register 00000106: 4a00107c is no write-back of carrier 34 in lines 600..684

The mutants on the patched RTL left the same four survivors as release 1.0
(8, 9, 94 and 108). Survivor 9 is now drawn in ``lock_detector``
(``half_magnitude_i[12]`` stuck at 0), which needs a derotated sample of at
least 8,192, above the CORDIC's largest output of about 4,770. The other three
are argued in run r06. No test can catch them, and none was added.

The release chain of 1.0 ran again several times in this session, after
changes of ``flow/late.mk`` that enter the stages' settings, at 8 and once at
4 threads. Every time it wrote a ``7_final.odb`` with the same SHA-256
(fe4443967280...) and a ``7_final.def`` with the same SHA-256
(b83316b8bcd5...) as the database that run r08 built in the project, which
run r09 found byte-identical in clean clones.
