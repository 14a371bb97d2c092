r09: hclk tree aligned with clk, and the hold ECO stage
=======================================================

Same netlist as r07. ``make cts`` to the final GDS, then ``make eco``.

Cause
-----

From r08: hold failed in shift on the crossings' capture flops, by the 2.3 ns
that the hclk tree was shorter than the clk tree, and in func at the fast corner
on six AHB-Lite inputs by up to 0.022 ns.

Fix
---

- ``flow/cts_finish.tcl`` puts ``sg13g2_dlygate4sd3_1`` cells at the hclk pin
  until the hclk tree is less than 0.25 ns behind the clk tree at the slow corner.
  Four cells brought it from 0.68 ns to 3.13 ns (clk 3.04 ns); at the fast corner
  the trees stand at 1.39 and 1.31 ns.
- ``flow/eco_hold.tcl`` (``make eco``) repairs hold on the routed layout with the
  fill taken out, inside an incremental global route, takes the wires off every
  net that touches a new cell, routes again, fills, and writes a flow variant
  that the flow's final step and GDS merge finish
  (``build/nav_decoder/eco/6_final.def`` and ``.gds``). It runs once with the
  functional constraints and once with the shift constraints, since the flow's
  repair sees only the first, with a hold margin of 0.05 ns on the flow's own
  extraction.

.. code-block:: text

   ECO: before, hold WNS -0.036 ns, TNS -0.068 ns          (func)
   ECO: 120227 cells before, 764 nets rerouted
   ECO: after, setup WNS 1.157 ns, hold WNS 0.087 ns, TNS 0.000 ns
   ECO: before, hold WNS -0.881 ns, TNS -62.956 ns         (shift)
   ECO: 120537 cells before, 194 nets rerouted
   ECO: after, setup WNS 17.833 ns, hold WNS 0.094 ns, TNS 0.000 ns

Results
-------

``signoff run ... --only slack,electrical,clocks,routing -D layout=build/nav_decoder/eco``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed

A partial run on the layout with the aligned trees but before the shift pass of
the ECO still failed shift hold, now the other way (clk flops into hclk
capture flops, which carry the 0.5 ns hold uncertainty of hclk): -0.51 ns at
fast on 62 endpoints. Aligning the trees cannot meet both directions at every
corner, so the shift pass pads those paths. The global route of this run left
1,324 tracks of overflow, all with free tracks, and the detailed router left
only the 90 markers at the notch pins.

A constraint that leaves the data inputs of the flops out of the shift mode's
hold checks (every flop takes its scan input there) would make both the delay
cells and the shift pass unneeded; the constraints are not changed here.
