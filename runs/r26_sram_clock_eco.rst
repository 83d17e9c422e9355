=========================================
r26: release 1.7, the SRAM clock drivers
=========================================

The ECO stage (``flow/sram_clock_eco.tcl``) ran on release 1.6's routed
database in ``build/sramclock``, followed by the timing ECO stage of the
release flow and the finish stage. The first layouts ran on 6 threads while
the stage was written, and the final one on 8.

First routed layout
-------------------

The first version gave every listed pin a copy of its driver, lane 1's
``freq`` ``clk0`` included. Its sign-off passed every check but the record
(no figures of release 1.7 were recorded yet): setup +0.322 ns, hold
+0.054 ns, 144.0 mW, 10 cells added. Every SRAM clock pin came within 150 ps
at tt. The timing models against release 1.6's, though, failed at ss:

.. code-block:: text

   compare_model_arcs: fail: clk  min_clock_tree_path positive_unate  cell_rise changed by -80.4 ps
   MODEL ARCS FAIL: 1 over the 50 ps limit or unmatched

The copy of lane 1's ``freq`` ``clk0`` clocked that SRAM 104 ps earlier than
before at ss, 84 ps before every other sink of ``clk`` in the views' session,
and the model's shortest clock tree path follows the earliest sink. The
driver of that pin, clone 335, was the tree's earliest leaf, slowed only by
its own load.

Tried and not taken
-------------------

The stage's log gave each try on the router's extraction at ss:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Try
     - Result
   * - A clock buffer after each copy, sized from clkbuf_1 to clkbuf_16
     - Lane 0's ``cfg`` ``clk1`` came 78 ps to 118 ps later than in release
       1.6 with every size, so the stage stopped on its first pin
   * - Each copy fed from a later net of the tree within 100 um
     - For lane 1's ``freq`` ``clk0`` no net put the edge between the start
       layout's earliest sink less 25 ps and the pin's old arrival. Within
       150 um, one net came to -3.1 ps, too close to the old arrival for the
       difference between the two extractions.
   * - The copy of lane 1's ``freq`` ``clk0`` with 2, 3 or 4 of clone 335's
       registers
     - With four, the pin came -22 ps but the three registers left on clone
       335 -77 ps. With three and two, pin and registers came 35 ps or more
       before the earliest sink.

Final layout
------------

Lane 1's ``freq`` ``clk0`` now stays on clone 335, which hands its two
farthest registers to ``u_lane1.freq_ram.clk0_relief``. The relief is fed
from ``clock_lane1_0_1_0_3_out``, a later net of the lane's tree, after two
rounds of the stage:

.. code-block:: text

   sram_clock_eco: round 1: u_lane1.freq_ram.memory/clk0 at 254.8 ps of slew on u_lane1.lane_gate.gate_cell_clone335; 1 registers on u_lane1.freq_ram.clk0_relief, -131.8 to -131.8 ps, fed from clock_lane1_0_1_2_0_out
   sram_clock_eco: round 2: u_lane1.freq_ram.memory/clk0 at 239.6 ps of slew on u_lane1.lane_gate.gate_cell_clone335; 2 registers on u_lane1.freq_ram.clk0_relief, -77.4 to -76.2 ps, fed from clock_lane1_0_1_2_0_out
   sram_clock_eco: round 3: u_lane1.freq_ram.memory/clk0 at 239.3 ps of slew on u_lane1.lane_gate.gate_cell_clone335; 2 registers on u_lane1.freq_ram.clk0_relief, +25.1 to +26.3 ps, fed from clock_lane1_0_1_0_3_out
   sram_clock_eco: earliest sink at ss 2.7490 ns, -18.9 ps against the start layout
   figure cells_added 10

The timing ECO stage passed the database through unchanged (setup +0.186 ns
and hold +0.091 ns on the router's extraction, as in release 1.6). The three
stages take 55 s on 8 threads, and two runs gave the same database:

.. code-block:: text

   8f606ead5a29bd6c6ec5f665ece9f765a65a27aacf577b5eeb4cdc5a98f8b8e2  build/sramclock/pnr/7_final.odb

A failure on the way: the first make rules let ``make sramclock-map``, called
at the top without the grade's period, restamp the stages and run them again
at 12.5 ns. The layout came out the same, because neither the timing ECO nor
the fill changed anything, but the stage's SDC had the wrong period. Every
target in the release's folder now takes release 1.6's period (commit
523cca8), and the stages were run again at 10.0 ns with the hash above.

Sign-off and own checks
-----------------------

``signoff run signoff/doppler_tracker_sramclock.toml --record -j 8`` gave
SIGNOFF PASS in 18 minutes: setup +0.322 ns, hold +0.054 ns, flop clock-pin
slew 138.7 ps, 144.0 mW, cells added 10, removed, resized and moved 0,
62 nets rerouted, drop 0.46% on the workload. Timed at 9.68 ns with
``--only slack``, the layout passes with setup +0.002 ns and hold +0.054 ns,
as release 1.6 did.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - ``sramclock-slew`` at tt, sign-off's parasitics
     - 143.6 ps worst of 20 pins (lane 1 ``cfg`` ``clk1``, not listed);
       release 1.6: 194.0 ps, ten over 150 ps
   * - ``sramclock-slew`` at ss, listed pins against release 1.6
     - -21.9 ps to -147.7 ps, none later; unlisted pins at most +0.1 ps
   * - ``sramclock-slew-fault``, ``sramclock-slew-late-fault``
     - Release 1.6's layout fails at ten pins; a reference 200 ps earlier
       fails at the ten listed pins
   * - ``sramclock-check-floorplan`` and its fault run
     - Pass: outline, utilization 64.21%, SRAMs, 8 chains of 9,759 flops,
       26 spare groups; the map without group ``lane1_lock`` fails
   * - ``check-scan``, ``check-reset``, ``check-reset-netlist``
     - Every chain shifts; no unknown output after reset in RTL and netlist
   * - ``check-clock``, ``check-hold``
     - clk 2.545 to 2.851 ns at ss, skew 0.306 ns, SRAM pins included;
       960 hold buffers, 0.67%
   * - ``views-check`` and its fault run
     - Models against the block pass at ss and ff; the shifted arc fails
   * - Approved cells
     - Pass
   * - ``sramclock-lef-check`` and its fault run, ``sramclock-pin-check``
     - The LEF equals release 1.6's byte for byte (186 pins, 7 obstruction
       shapes); the moved pin fails; edges and order equal release 1.5's
   * - ``sramclock-port-arrival`` and its fault run
     - -0.2 ps at ss, -0.1 ps at ff against release 1.6; 110 ps later fails
   * - ``sramclock-model-arcs`` and its fault run
     - 730 delay and constraint tables within 50 ps at ss, tt and ff, the
       largest -39.9 ps (``scan_out[5]``, ss); an arc 60 ps later fails
   * - ``sramclock-sram-budget`` and its fault run, views' parasitics
     - Read paths allow 72.07% in both releases, pulse widths 17.5% to
       87.9% at ss; a budget of 71.5% fails
   * - ``sramclock-masks``
     - 28 layers changed, met5 and ``via4`` not
   * - ``sramclock-spef-check``, ``sramclock-equivalence-final``
     - Run in run r27

``make power-modes POWER_MODE_RELEASES=1v7:sramclock:10:grade:_compact
POWER_MODES="whole full"`` gave 144.05 mW on the workload and 211.08 mW at
full load (release 1.6: 143.96 and 210.98). Sign-off's drop check in the
full-load window gave:

.. code-block:: text

   drop/VDD  0.69683 % (at most 3), 12.5 mV at clock_ungated_1_0_3 (1535.94, 816)
   drop/VSS  0.67867 % (at most 3), 12.2 mV at clock_ungated (1242.46, 704.48)

Review
------

One reviewer with no part in the plan worked the order's six cases on
release 1.6's layout with run r23's reports, the first routed layout and the
final one. None of the eleven findings fails a target. They stand as R17-1 to
R17-11 in the design review. Two are mended in the checks (R17-2: the SRAM
budget on the views' parasitics, R17-4: the listed pins held at ss), one in
the sign-off configuration (R17-11), one in the make rules (R17-5), and the
rest in the plan and notes. R17-1 stays open: no own check holds the relief's
two registers, which come 40 ps and 42 ps later at ss on sign-off's
parasitics.

Not checked in this run: the SRAM view outside its clock-transition tables,
equivalence in the shift mode (sign-off compares with ``scan_en`` and
``test_mode`` at 0), and the other power modes of release 1.7.
