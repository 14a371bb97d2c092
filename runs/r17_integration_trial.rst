r17: integration trial of the hand-off views
============================================

``make integration_trial`` places the block's views in a stand-in chip, as a chip
team would, and compares what the chip sees with the block's own sign-off. It is a
test of the views, not a second sign-off. The views under trial are those of the
release layout (r12, rebuilt unchanged as r13), and the sign-off figures come from
the r13 run. ``INTEGRATION_VIEWS`` and ``INTEGRATION_SIGNOFF`` name other folders.
The trial ran on the views written from the r12 layout and again on those written
from the r13 database, whose LEF, timing models and SDC are the same bytes, and gave
the same figures each time.

The chip reads the LEF and one timing model a session. Its die is 3,003.84 x
2,230.20 um with the block at (201.60, 302.40), R0, on the chip's site and row grid.
Rows are cut around the two rectangles of the L, so the notch keeps its rows. The
notch holds a placement and Metal1 to Metal4 routing blockage for the correlator
memories, with a 60 um channel left beside the symbol stream pins. TopMetal2 straps
of VDD and VSS, 10 um wide, run every 400 um with a VDD strap centred 200 um above
the block's origin and each VSS strap 20 um above its VDD strap. They are joined to
the block's TopMetal1 pins by TopVia2 cuts and to the chip's own TopMetal1 straps.
Each of the 184 signal port bits has a stand-in register on the right clock, fed
from or draining to a chip port. The 45 symbol stream ports lie on the north edge
above the channel and the other 143 on the south edge. The chip is placed, given
clock trees, globally and detailed routed, and timed at each corner in a session of
its own with ``tests/integration/chip.sdc``. The whole trial took 5 s.

Layout
------

.. code-block:: text

   Trial:     0 s  19 cells in the notch after global placement
   max displacement          903.9 u
   Trial:     1 s  placed, 0 cells in the notch
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   [INFO GRT-0015] Inserted 5 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   PASS: 440 chip cells, 0 in the L, 0 in the notch
   PASS: 7762 signal wire shapes and the grid: 0 inside the block's obstructions
   PASS: the antenna checker counts u_nav_decoder/haddr[0] as the gate of net haddr[0]
   PASS: 0 antenna violations on the chip's nets

The router left no DRC marker, and no chip wire or grid shape enters the L except on
a block pin of its own net. The design area that the routed session reports,
4,238,750 um2, counts the block's bounding box and 11,670 um2 of chip cells.

Global placement put 19 cells into the notch, and the detailed placer moved all of
them out, by up to 904 um, so it counts the block's whole bounding box as taken. The
notch therefore carries the symbol stream's wires but no chip cell. Run in OpenROAD
itself, the same script keeps the cells in the notch, and its placement check then
fails on the block's padding.

108 of the 109 block inputs carry a gate area and all 77 outputs a diffusion area.
The checker names the block's input pin as the gate of a net that reaches no other
gate, so it read the figures from the LEF. The one input without figures,
``htrans[0]``, is read by no gate inside the block, as the sign-off's list of
unread inputs says.

Port timing
-----------

The table gives the worst slack at each interface's pins in the chip, the worst port
slack of the same interface in the block's sign-off, and the least change between
the two at one pin. A positive change is roughly the share of a budget that the chip
side did not use, less what the derates on the chip's clock trees cost. The chip's clock trees match the block's insertion delay closely. At
the slow corner the clk registers see their clock 0.165 ns before the block's mean
register arrival and the hclk registers 0.006 ns after it, and at the fast corner
0.069 ns and 0.046 ns before it. The tree builder reached that with up to 39 buffer
levels on clk.

.. list-table::
   :header-rows: 1

   * - Interface, check
     - Chip, slow
     - Block, slow
     - Least change, slow
     - Chip, fast
     - Block, fast
     - Least change, fast
   * - Symbol stream, setup
     - 4.349 ns
     - 2.309 ns
     - +1.944 ns
     - 6.837 ns
     - 3.901 ns
     - +2.891 ns
   * - Symbol stream, hold
     - 0.706 ns
     - 0.443 ns
     - +0.012 ns
     - 0.220 ns
     - 0.129 ns
     - +0.022 ns
   * - Decoded stream, setup
     - 5.108 ns
     - 1.593 ns
     - +2.767 ns
     - 7.246 ns
     - 3.490 ns
     - +3.447 ns
   * - Decoded stream, hold
     - 0.722 ns
     - 0.728 ns
     - -0.027 ns
     - 0.228 ns
     - 0.215 ns
     - -0.018 ns
   * - AHB-Lite, setup
     - 8.802 ns
     - 0.864 ns
     - +5.550 ns
     - 13.377 ns
     - 5.171 ns
     - +7.264 ns
   * - AHB-Lite, hold
     - 1.009 ns
     - 1.039 ns
     - -0.125 ns
     - 0.121 ns
     - 0.109 ns
     - -0.010 ns
   * - Reset, setup
     - 7.147 ns
     - 2.919 ns
     - +3.880 ns
     - 7.909 ns
     - 5.014 ns
     - +2.895 ns
   * - Reset, hold
     - 1.418 ns
     - 1.181 ns
     - +0.237 ns
     - 0.198 ns
     - 0.152 ns
     - +0.046 ns

No chip slack is negative. The negative changes are on the block's outputs
(``m_axis_tdata[23]``, ``hrdata[25]``) and come from the derates. The timing models
were written with the block's 5% derates in force, so their arcs carry them, and the
chip's derates scale the block's clock to output a second time. With the chip's
derates taken off the block's cell, the same sessions give these hold changes:

.. list-table::
   :header-rows: 1

   * - Least hold change
     - Chip derates on the block
     - Block's arcs as written
   * - Decoded stream, slow and fast
     - -0.027 ns, -0.018 ns
     - +0.056 ns, +0.013 ns
   * - AHB-Lite, slow and fast
     - -0.125 ns, -0.010 ns
     - +0.029 ns, +0.043 ns

Supply straps and feed points
-----------------------------

.. code-block:: text

   PASS: 191 crossings of like nets, 191 with TopVia2 cuts
   FAIL: 70 TopMetal1 supply columns, 70 with a point over 200 um from a crossing
   FAIL: 94 of 190 feed points lie on a crossing with cuts
   Check:   VSS (47.88, 200.00): nearest crossing 20.00 um away
   Check:   VDD x=85.68 (11.12 to 1614.28 um, 4 crossings, 214.3 um from the nearest)

Every one of the 94 VDD feed points of the block's IR analysis lies on a crossing
with cuts. None of the 96 VSS feed points does, because the analysis feeds both nets
at the same heights (200, 600, 1,000 and 1,400 um), which one TopMetal2 layer cannot
give both nets. Each VSS crossing lies 20 um above the point that the analysis
assumed.

The integration notes' rule of a crossing within 200 um of each strap end fails on
every TopMetal1 strap, by 14.3 um at the top of the west straps, 11.1 um at the top
of the east VDD straps and 9.3 um at the bottom of the VSS straps. The strap heights
were derived for the estimated outline, 1,580.04 um high, and the released one is
1,625.40 um high. A west strap runs 1,603 um, so no offset of a 400 um pitch meets
the rule.

The LEF also gives VDD two TopMetal1 shapes beside the regular straps. At x = 489.38
um a column of 13.89 um pieces with 1.23 um gaps runs from 11.12 to 990.99 um, and
the release DEF has the same pieces abutting. At x = 24.26 um two 16 um pieces stand
at 717.57 and 975.02 um, where no strap crosses them. The IR analysis feeds neither.

Mismatches
----------

.. list-table::
   :header-rows: 1

   * - Mismatch
     - Cause
   * - VSS feed points of the IR analysis 20 um off any crossing
     - Both nets are fed at the same heights, which no single-layer strap pair gives
   * - Strap end rule missed on all 70 TopMetal1 columns, by up to 14.3 um
     - The 400 um pitch and its heights rest on the estimated outline
   * - Hold at the block's outputs up to 0.125 ns below the block's own figure at
       the same pin
     - The timing models carry the block's derates and the chip applies its own again
   * - No chip cell can stand in the notch
     - The detailed placer takes the block's bounding box as occupied
   * - The integration notes say the LEF has no antenna figures and ask for a diode
       at every block pin
     - The abstract now carries them, and the chip's antenna check used them
   * - Outline, notch and pin positions in the integration notes are estimates
     - They were never replaced by the layout's figures (pins at x = 1,040.16 um,
       y = 823.89 to 990.51 um on the notch edge)
   * - VDD pin pieces at x = 489.38 um shorter than in the DEF by 1.23 um each
     - Written so by the abstract, cause not found

Checks seen to fail
-------------------

The trial's checks were each run once on a bad input. A copy of the views with the
LEF's metal obstructions and antenna figures removed, and with 10 ns added to the
slow model's setup of ``s_axis_tdata[0]``, gave 969 wire shapes inside the L, no
antenna gate at ``haddr[0]`` and a setup slack of -3.853 ns at ``s_axis_tdata[0]``.
A copy of the routed chip with ``launch_haddr_0`` moved into the L, ``hsel``
disconnected and the block mirrored failed the placement, connection, keep-out,
obstruction, crossing and antenna checks. A sign-off folder without timing facts
failed the timing session. The strap and feed checks fail on the real input, as
shown above. The checks that only confirm what was read (the block's master, the L
outline and the feed list) were not run on a bad input.

Not checked
-----------

The trial reads the LEF and the timing models only. The netlist, SPEF and GDS views
are not used, so there is no flat timing of the chip with the block's netlist, no
merged GDS, no DRC by the kit's deck and no LVS. The chip's grid has no IR analysis,
and no macro stands in the notch. Both corners see the same chip wires, from the
kit's one set of extraction rules. The scan shift mode and the typical corner are
not timed, and the chip had no timing repair. A block figure is the worst of the
sign-off's per-endpoint worst paths that start or end at the interface's ports, so
a port whose paths are never an endpoint's worst has no figure of its own.
