r13: make signoff from a clean clone
====================================

``make signoff`` in a clean clone of commit f06605a, with an empty build folder and
8 threads: synthesis through the hold ECO, the whole ``signoff run`` (without
``--record``, so the record check compares against r12), then the project's own
checks. It took 29 minutes and exited 0.

.. code-block:: text

   ECO: after, setup WNS 1.295 ns, hold WNS 0.114 ns, TNS 0.000 ns      (func)
   ECO: after, setup WNS 17.893 ns, hold WNS 0.101 ns, TNS 0.000 ns     (shift)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS nav_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Spread: 1.416 ns, from stage 4 (7.574 ns) to stage 2 (8.990 ns), limit 2.608 ns
   Register fanout: 4471 registers, worst 24 loads, 0 over the limit of 24
   SCAN SHIFT PASS
   FOUR-STATE PASS
   Clock report: clk slow registers 6560 insertion_mean_ns 2.790 skew_ns 0.228

The ECO figures, the stage table and the sign-off figures equal r12's, so the flow
repeats exactly at a fixed thread count, and the commits after cedf85f (the
Makefile's signoff target, the ECO layout as the own checks' default, the view
targets) changed no result.
