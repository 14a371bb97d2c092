r06: cell density screen at the notch corner, judged at global route
====================================================================

Commit 088efa0, as r05, rerun from the floorplan to global route with
``make grt``.

Cause
-----

In r05 the global router left 41 tracks of overflow on 44 gcell edges, all
within 110 um west of the notch's inner corner and mostly on Metal2 across the
rows (see r05). The symbol stream pins enter on the notch edge just above the
corner, the intake sits beside them, and every wire between the upper west part
of the L and the east part passes the same corner.

Fix
---

``flow/macros.tcl`` now puts a placement blockage with a maximum density
(``NOTCH_CORNER_DENSITY``, 40%) on the 150 um beside the notch edge. Two sizes
were tried:

.. list-table::
   :header-rows: 1

   * - Screen
     - Overflow (tracks, gcell edges)
     - Where
   * - none (r05)
     - 41, 44
     - x 936 to 1,037 um, y 806 to 871 um
   * - 60 um below to 100 um above the corner
     - 17, 14
     - moved just above the screen, y 900 to 920 um
   * - 60 um below to 220 um above the corner
     - 1, 1
     - one Metal horizontal edge above ``u_check`` (x 1,894 um, y 252 um)

The second screen was kept. The one remaining edge is one track over the
adjusted capacity with free tracks left.

Clock tree in this run
----------------------

The tree builder of this run chose skew on purpose and left the clk registers
0.49 ns apart at the slow corner before the SRAM taps were joined:

.. code-block:: text

   [WARNING CTS-0912] The tree of clk has a skew of 492.6 ps, and routing may add 124.9 ps. That passes -max_skew.
   [INFO CTS-0901]  Latency 2939.8 - 3432.4 ps, skew 492.6 ps, largest slew at a register 85.4 ps

In r05 it had found nothing to gain that way (skew 0.116 ns). Since the SRAM
clock advance and the port budgets count from the mean register arrival, the
next run forbids skew on purpose (``-may_skew 0``).

The SRAM tap step also changed in this run: each memory keeps its best tap over
up to six rounds, and a memory whose input hold at the fast corner still falls
short of the margin gets its advance raised by the shortfall over its own
fast-to-slow ratio (``u_code1``: hold 0.076 ns at fast, advance raised by
0.060 ns).
