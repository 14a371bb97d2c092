r23: release 1.0
================

Release 1.0 is commit 961e9ed. In a clean clone of it, with an empty build folder
and 8 threads, ``make signoff``, then ``make views``, then
``signoff run signoff/nav_decoder.toml --release``, which allows nothing open. The
working tree stayed clean.

.. code-block:: text

   make signoff:
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lvs          11 of 11 items passed, 856 s
   PASS  drc          3 of 3 items passed, 933 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nav_decoder: 31 passed; not applicable: frozen, levels, faults
   Stage balance: PASS
   Register fanout: PASS
   Scan shift: PASS
   Four-state: PASS
   Antenna strict: 0 markers on 0 gates over the limit of 200
   make views: PASS: abstract, netlist, no port path joins clk and hclk, timing models

   signoff run ... --release:
   figures: bench_ldpc_edges_per_cycle=3.6879 bench_viterbi_cycles_per_bit=4 synth_cells=32583
     die_area_um2=4.2271e+06 power_mw=32.633 period_ns=8.695 setup_slack_ns=0.50906 hold_slack_ns=0.087957
   SIGNOFF PASS nav_decoder: 31 passed; not applicable: frozen, levels, faults

The layout is run r18's, rebuilt a third time with the same result, and every figure
equals run r20's, so the record check passed against ``runs/signoff.csv`` as r20
wrote it. The flow from synthesis to the merged GDS took about 10 minutes, the
hand-off views 8, the sign-off run 20, the own checks 25 (18 of them the stricter
antenna deck) and the release run 22.

The release's figures, its worst paths and the checks outside the sign-off command
are those of runs r20 (sign-off), r21 (the kit's extra DRC rules and the stricter
antenna deck on the same layout) and r22 (the integration trial of the views).

Not checked
-----------

The release run keeps ``extra_rules = false``, as every routine run does; run r21
ran the extra rules on this layout. Density is the chip's, since the block is not
filled.
