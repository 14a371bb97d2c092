r25: clock tree rebuilt for power and skew
==========================================

Release 1.0's netlist and placement (main at commit 21e86c9), with the tree step rerun
on its ``3_place.odb``. Each attempt ran ``make cts`` with 4 threads, and the figures
below come from ``flow/clock_figures.tcl`` on the step's ``4_cts.odb``, one session a
corner, with placement wire estimates and the functional constraints with both scan
controls at 0. Clock power is the ``Clock`` group of the timer's power report at the
typical corner, with every input at an activity of 0.1 carried through the logic to
the clock gates' enables. "Gates open" holds every net at 0.1, so each gated clock runs
like the free one. The release settings gave the same tree with 4 threads as with 8.

Cause
-----

The tree builder took the given distance between buffers as its least one and
repeated every trunk at that pitch:

.. code-block:: text

   [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
   [WARNING CTS-0927] clk reaches a clock gate or divider 1112.8 ps before its last register.
   [INFO CTS-0018]     Created 2119 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 35.

Its first five levels were single cells in a row, 110 to 140 um apart, from the pin
600 um north to the L's centroid, and 12 levels down it still had only four branches.
The subtrees below the clock gates were deep as well. The lanes' stage gates clock
registers across the whole lane channel, up to 2.2 mm apart, and their subtrees took
about 1.1 ns. The builder balanced every other branch to them with delay chains, so
704 of the tree's nets had a single load and the free registers sat 29 to 31 cells
from the pin. The step after the tree added no buffer of its own
(``repair_clock_tree`` resized and moved cells), and the 8 SRAM taps and 3 hclk delay
cells came on top.

The 3.4 ns of insertion was also what gave the SRAMs their advance, since each memory
was tapped from a register-tree net about 1 ns ahead of the mean register arrival.
With a short tree no net is early enough. In the first tree without a fixed distance, the
code memories got 0.65 and 0.53 ns, and the other memories 0.83 to 1.15 ns.

Fix
---

- No distance between buffers (``CTS_BUF_DISTANCE`` removed), and clock pins may see
  0.15 ns of slew at the slow corner (``CTS_MAX_SLEW``), about 0.11 ns at the typical
  one. Leaves still drive at most 8 pins.
- Each clock gate is moved to the centroid of its registers and legalized before the
  tree (``flow/cts_prepare.tcl``). With this netlist's 37 gates the builder had put the
  gates in the same places on its own, and the tree came out with the same cells.
- The SRAM clock pins hang on a tree of their own, built by the tree builder from a
  buffer beside the clk pin (``flow/cts_finish.tcl``). Its branch to the code
  memories passes three buffers, below the upper banks' middle gap, in the back gap and
  at the edge-fetch channel's west end, which keeps it out of the gap east of
  ``u_bank1``.
- Delay cells at the register tree's root then give every memory at least
  ``SRAM_CLOCK_ADVANCE`` (1.0 ns) at the slow corner, and more where its input hold
  misses the hold margin at either corner. Each cell is the best fit among three delay
  cells and a buffer, tried in place. The hclk delay cells are chosen the same way.

.. code-block:: text

   Clock delays: sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd1_1, sg13g2_buf_2 at the register tree's root
   Clock delays: u_ldpc_core.u_code1.u_macro advance 1.020 ns slow, 0.365 fast, input hold 0.493 slow, 0.175 fast
   Clock delays: u_viterbi_core.u_trace.u_macro advance 1.030 ns slow, 0.422 fast, input hold 0.274 slow, 0.119 fast
   Clock delays: sg13g2_dlygate4sd3_1 on hclk, clk arriving 0.060 ns after hclk at slow

Attempts
--------

Buffers are the builder's for clk. Insertion and skew are at the slow corner, power at
the typical one.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Buffers
     - Insertion (ns)
     - Skew (ns)
     - Clock power (mW)
     - SRAM advance (ns)
   * - release
     - none
     - 2,119
     - 3.399
     - 0.225
     - 8.95
     - 0.72 to 1.35
   * - e1
     - no buffer distance
     - 1,174
     - 1.628
     - 0.151
     - 7.52
     - 0.53 to 1.15
   * - e4, e5
     - e1 with gate copies allowed, or without non-default rules
     - 1,174
     - 1.627
     - 0.150
     - 7.52
     - 0.53 to 1.15
   * - e6
     - e1 with 0.12 ns of clock-pin slew
     - 1,110
     - 1.309
     - 0.143
     - 6.74
     - 0.21 to 0.84
   * - e7
     - e1 with leaf clusters at most 60 um across
     - 2,014
     - 1.471
     - 0.122
     - 7.34
     - 0.42 to 1.02
   * - e8
     - e1 with a skew limit of 0.1 ns
     - 1,176
     - 1.617
     - 0.109
     - 7.34
     - 0.36 to 1.08
   * - e9
     - e1 with 0.15 ns of clock-pin slew
     - 1,160
     - 1.356
     - 0.128
     - 6.05
     - 0.32 to 0.89
   * - e10
     - e6 with a skew limit of 0.1 ns
     - 1,190
     - 1.367
     - 0.100
     - 6.79
     - 0.03 to 0.90
   * - e12
     - e9 with the SRAM tree and the root delay
     - 1,160
     - 1.861
     - 0.111
     - 6.14
     - 1.10 to 1.11
   * - r25
     - e12 with the code memories' branch through the middle gap
     - 1,160
     - 1.964
     - 0.111
     - 6.13
     - 1.04 to 1.05

The builder made no gate copy in e4, and the non-default rules do not enter the wire
estimate. e9's slew limit took a fifth of the tree's power away at no cost in
sequential power (21.80 against 21.83 mW at the typical corner). Leaf clusters of at
most 60 um (e7) needed 840 more buffers and more power. A skew limit of 0.1 ns took
e1's skew from 0.151 to 0.109 ns (e8), but with r25's slew limit it gave the same tree
as 0.2 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release settings
     - r25 (commit e8d9068)
   * - clk tree buffers: register tree, SRAM taps or tree, root delay
     - 2,119, 8, none
     - 1,160, 12, 3
   * - hclk tree buffers and delay cells
     - 123 and 3
     - 58 and 1
   * - Cells from the clk pin to a register
     - 28 to 34
     - 9 to 12
   * - Half-perimeter wire of the clk and hclk nets
     - 192,171 and 11,115 um
     - 172,605 and 9,108 um
   * - clk insertion, mean, slow and fast
     - 3.399 and 1.448 ns
     - 1.964 and 0.878 ns
   * - clk skew over 6,561 registers, slow and fast
     - 0.225 and 0.111 ns
     - 0.111 and 0.099 ns
   * - SRAM advance, slow and fast
     - 0.717 to 1.345, 0.325 to 0.529 ns
     - 1.038 to 1.049, 0.371 to 0.437 ns
   * - Clock power estimate, typical; gates open
     - 8.95; 17.88 mW
     - 6.13; 13.55 mW
   * - Repair after the tree: setup endpoints, hold buffers
     - 781, 960
     - 137, 667
   * - Setup after the tree, slow; hold, fast and slow
     - +0.307; +0.088 and +0.151 ns
     - +1.005; +0.101 and +0.289 ns
   * - Global route overflow
     - 0
     - 3 tracks on 2 gcell edges

The insertion of 1.96 ns holds 0.6 ns of root delay for the SRAM advance, so the
register tree itself takes about 1.36 ns. The root delay is common to every register
and costs no skew between them.

Global routing
--------------

``make grt`` stopped at the overflow check with 3 tracks on 2 gcell edges, at the
upper banks' north-east corner and beside the notch's inner corner:

.. code-block:: text

   Global route check: 3 tracks of overflow on 2 gcell edges after rerouting round 5
   [ERROR FLW-0932] Global route check: 3 tracks of overflow left on 2 gcell edges; detailed routing is not started

Neither edge carries an SRAM tree net. Eleven layouts with the SRAM tree were routed
globally, with variants of its skew limit, clustering and relays not listed above, and
each left 1 to 4 tracks, most of them beside the notch's inner corner. Of four routes
with the release scripts, the release settings and e9 left none, while e9's settings
with a skew limit of 0.19 ns, or a slew limit of 0.14 ns, left 4 tracks each. The
route at those corners has no margin, and any change to the repair after the tree
moves it. A detailed route of r25's layout with the check left out (a build folder of
its own, not used further) ended with 90 Metal3 markers, each an ``s_axis`` pin
against the notch's obstruction. The release settings' own detailed route leaves the
same 90 markers and no others.

Not checked
-----------

- Sign-off was not run, and nothing after global routing. The skew, port skew and clock
  slew that sign-off measures on the routed layout are not known for this tree.
- The clock power comes from a fixed activity, not from the sustained workload that
  sign-off uses for its 9.95 mW.
- The clock-gated netlist with more gates was not available. The gate placement ran on
  this netlist's 37 gates only.
- The layout picture colours clock cells by name and does not know the new SRAM tree,
  relay and root delay cells.
