=====================================================
r12: views of release 1.1 and the views' extraction
=====================================================

Release 1.0's views read their parasitics from the router's
``extract_parasitics`` with the kit's OpenRCX rules, and on an earlier layout
a model read hold on ``ch1`` up to 55 ps better than the block on sign-off's
parasitics. ``scripts/compare_spef.py`` compared release 1.0's views as
released with the sign-off command's SPEF of the same layout (run r08):

.. code-block:: text

   compare_spef: ground_pf              265.665        328.068  +23.49%
   compare_spef: coupling_pf            133.211        108.527  -18.53%
   compare_spef: total_pf               398.876        436.595   +9.46%
   compare_spef: resistance_ohm     5401661.480    5206041.116   -3.62%
   compare_spef: FAIL: total capacitance +9.46% (limit 2.0%)

The gap was 9.46%, 5.83% and 4.69% at ss, tt and ff. On test wires the
router's engine charged about 0.075 fF to each met1-met2 via pad and 0.045 fF
to each li1-met1 via, which OpenRCX does not, and it split ground and
coupling differently where wires had neighbours. No option of the router's
command closed the gap: the coupling threshold, ``-cc_model`` 1 to 10 against
``-context_depth`` 1 to 5, ``-lef_res``, the corner definition and reading the
DEF instead of the database were tried, and the closest (``-cc_model 1``)
left +3.3% at ss by grounding most of the coupling. The views script also kept
the cut resistances that the flow's wire model had written into the database
(via3 0.377 ohm against the technology LEF's 3.41), so a clock trunk read
284 ohm against sign-off's 908.

``flow/views_extract.tcl`` now extracts each corner in OpenROAD from the
routed DEF with the technology LEF read afresh, and the router's session of
``flow/views.tcl`` reads that SPEF. On release 1.1's layout, against the
sign-off command's parasitics of run r11:

.. code-block:: text

   compare_spef: PASS: total capacitance +0.00% (limit 2.0%)   ss_100C_1v60
   compare_spef: PASS: total capacitance +0.00% (limit 2.0%)   tt_025C_1v80
   compare_spef: PASS: total capacitance +0.00% (limit 2.0%)   ff_n40C_1v95

Ground, coupling, resistance and the net count are equal too. The ECO stage
and the analyses still extract in the router; they are scripts of release
1.0's flow and were left as they are.

Views check and abstract
========================

``make eco-checks`` built release 1.1's views and ran the views check at ss
and ff on them. Inputs match within 2 ps. At ss the ``dm`` and ``ring_out``
outputs read lower in the model by their CRPR credit (0.078 and 0.090 ns),
which one model cell cannot carry, and at ff every group matches within
50 ps:

.. code-block:: text

   dm0       setup        2.793       0.078       2.711      -0.081  explained by CRPR
   views_check: PASS at ss_100C_1v60
   views_check: PASS at ff_n40C_1v95
   ch1       setup        4.731       0.000       4.533      -0.198  FAIL   (views-check-fault)

The ``dm`` credit grew from 1.0's 0.043 ns because the new parasitics move
the mean clock arrival to another reference register. With release 1.0's
views as released, timed against the block on the new parasitics, three setup
checks at ss fell outside the tolerance on the pessimistic side (``dm0``
-0.277 ns, ``dm1`` -0.185 ns, ``ring_in`` -0.124 ns), and at ff the model read
hold on ``ch0`` and ``ch1`` 37 ps better than the block.

``make eco-lef-check`` compared release 1.1's abstract with release 1.0's,
rebuilt by the same flow:

.. code-block:: text

   compare_lef: 186 and 186 pins compared
   compare_lef: 7 and 7 obstruction shapes compared
   compare_lef: antenna figures differ on 0 pins
   compare_lef: PASS

``make eco-lef-check-fault`` moved one pin shape by 1 um in a copy, and the
comparison failed on it (``pin ch0_i[0] differs``).

Not run: the views check at tt, and a comparison of the Liberty models of 1.0
and 1.1 with each other.
