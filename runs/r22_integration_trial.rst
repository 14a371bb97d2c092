r22: integration trial of the r18 layout's views
================================================

``make integration_trial`` placed the hand-off views of the r18 layout (views of
commit dd33a3f, RTL d663e24) in the stand-in chip of r17 and compared what the chip
sees with the block's own sign-off. The LEF, the timing models and the constraints
are those committed in ``views/``. The trial read them from the built views, which
equal them byte for byte and also hold the netlist and SPEF that it now reads. The
sign-off figures come from the whole sign-off run of the same layout. Its functional
timing facts at both corners equal, line for line, those of the slack and electrical
run made on that layout before it. The trial scripts are at commits c716939, accd676
and 40d866b, and the trial took 139 s on four threads.

Three things changed since r17:

- The chip's TopMetal2 straps, 10 um wide, now stand where the block's IR analysis
  feeds its straps. VSS straps are centred 300 um above the block's origin and VDD
  straps 100 um above it, each net every 400 um. The feed check now also requires
  each feed point to lie on the centre line of the chip's strap. The rule of a
  crossing within 200 um of each strap end is no longer in the integration notes, so
  the longest stretch is only reported.
- Each corner is timed a second time with the block's netlist and its extracted
  SPEF inside the routed chip. The chip's own netlist and wires are the same as in
  the model session, and the block's clk-hclk bounds are taken from its constraints.
  This timing runs once with the chip's 5% derates on every cell and wire and once
  with none on the block's own.
- A pin's slack is now the worst path through the pin in both timings. The timer's
  pin slack inside the block's netlist read 2.232 ns for hold at ``haddr[4]``, where
  the worst path through it has 1.865 ns.

Layout
------

.. code-block:: text

   Trial:     1 s  19 cells in the notch after global placement
   max displacement          903.9 u
   [INFO GRT-9038] Overflow: 36 tracks on 36 gcell edges, 0 edges short of tracks.
   [INFO GRT-0015] Inserted 7 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   PASS: 190 block pins connected
   PASS: 453 chip cells, 0 in the L, 0 in the notch
   PASS: 7617 signal wire shapes and the grid: 0 inside the block's obstructions
   Check: 109 of 109 block inputs carry a gate area and 77 of 77 outputs a diffusion area; without: none
   PASS: the antenna checker counts u_nav_decoder/haddr[0] as the gate of net haddr[0]
   PASS: 0 antenna violations on the chip's nets

Every block pin, the supply pins included, is connected, and the router left no DRC
marker. Global routing ended with 36 tracks of overflow (3 in r17), which detailed
routing cleared. Every signal pin now carries antenna figures, ``htrans[0]`` too. The
design area that the routed session reports is 4,238,919 um2.

Port timing
-----------

The tables give, for each interface, the worst slack at its pins in the chip timed
with the model as the integration notes ask (the chip's derates on the block's
instance), the same with the block's netlist and SPEF, the worst port slack of the
interface in the block's sign-off, and the least change from the block's figure to
the model's at one pin. No chip slack is negative. The stand-in registers see clk
0.009 ns before and hclk 0.083 ns after the block's mean register arrival at the
slow corner, and clk 0.075 ns after and hclk 0.061 ns before it at the fast corner.

.. list-table:: Slow corner (1.08 V, 125 C)
   :header-rows: 1

   * - Interface, check
     - Chip, model
     - Chip, netlist
     - Block
     - Least change
   * - Symbol stream, setup
     - 4.753 ns
     - 4.756 ns
     - 2.107 ns
     - +1.682 ns
   * - Symbol stream, hold
     - 0.814 ns
     - 0.820 ns
     - 0.488 ns
     - +0.282 ns
   * - Decoded stream, setup
     - 4.923 ns
     - 4.923 ns
     - 1.492 ns
     - +2.832 ns
   * - Decoded stream, hold
     - 0.490 ns
     - 0.492 ns
     - 0.579 ns
     - -0.143 ns
   * - AHB-Lite, setup
     - 8.291 ns
     - 8.295 ns
     - 0.509 ns
     - +5.270 ns
   * - AHB-Lite, hold
     - 0.889 ns
     - 0.892 ns
     - 1.100 ns
     - -0.259 ns
   * - Reset, setup
     - 7.047 ns
     - 7.046 ns
     - 2.435 ns
     - +3.870 ns
   * - Reset, hold
     - 1.417 ns
     - 1.416 ns
     - 1.170 ns
     - +0.247 ns
   * - Scan, setup
     - 5.297 ns
     - 5.298 ns
     - 3.777 ns
     - +1.089 ns
   * - Scan, hold
     - 0.707 ns
     - 0.707 ns
     - 0.494 ns
     - -0.365 ns

.. list-table:: Fast corner (1.32 V, -40 C)
   :header-rows: 1

   * - Interface, check
     - Chip, model
     - Chip, netlist
     - Block
     - Least change
   * - Symbol stream, setup
     - 6.931 ns
     - 6.930 ns
     - 3.794 ns
     - +2.697 ns
   * - Symbol stream, hold
     - 0.374 ns
     - 0.375 ns
     - 0.181 ns
     - +0.023 ns
   * - Decoded stream, setup
     - 7.109 ns
     - 7.108 ns
     - 3.465 ns
     - +3.554 ns
   * - Decoded stream, hold
     - 0.095 ns
     - 0.095 ns
     - 0.167 ns
     - -0.138 ns
   * - AHB-Lite, setup
     - 13.190 ns
     - 13.194 ns
     - 4.983 ns
     - +7.253 ns
   * - AHB-Lite, hold
     - 0.115 ns
     - 0.115 ns
     - 0.114 ns
     - -0.023 ns
   * - Reset, setup
     - 7.803 ns
     - 7.803 ns
     - 4.890 ns
     - +2.913 ns
   * - Reset, hold
     - 0.132 ns
     - 0.132 ns
     - 0.128 ns
     - +0.004 ns
   * - Scan, setup
     - 7.341 ns
     - 7.349 ns
     - 5.392 ns
     - +1.701 ns
   * - Scan, hold
     - 0.132 ns
     - 0.131 ns
     - 0.152 ns
     - -0.233 ns

The negative changes are hold checks at the block's outputs (``m_axis_tdata[23]``,
``hrdata[31]`` and ``scan_out[1]`` at both corners), and the netlist gives them too.
The chip's hold check takes the capture register's clock late and the block's clock
early, while the block's own sign-off counts the minimum output budget from the
early-derated arrival at its reference register. At ``m_axis_tdata[23]`` (slow) the
block's clk pin sees its clock at 1.888 ns early and the capture register at 5.464 ns
late, 3.576 ns apart against the 3.257 ns that the block assumed. The reconvergence
credit (0.096 ns) and the capture register's hold time (-0.071 ns) give part of it
back, which leaves -0.143 ns. The stand-in register of ``scan_out[1]`` also sees its
clock 0.26 ns after the mean.

Derates on the timing models
----------------------------

The integration notes say that the models' setup and hold arcs carry the block's 5%
derates and its delay arcs none, so the chip's derates belong on the block's
instance. r17 read its negative hold changes as the block's derates counted twice.
The netlist timing settles it. Inputs end on the model's setup and hold arcs, and
outputs start on its clock tree and clock-to-output arcs. The table gives the
largest difference between the model's slack and the netlist's at one pin, over all
pins of each direction, at slow and fast.

.. list-table::
   :header-rows: 1

   * - Pins
     - Model timed
     - Against the netlist with derates
     - Against the netlist without derates on the block
   * - Inputs
     - With or without the chip's derates on it
     - +0.094 ns, -0.066 ns (``hwdata[28]``)
     - -0.504 ns, -0.209 ns (``haddr[4]`` setup)
   * - Outputs
     - With the chip's derates on it
     - -0.012 ns, -0.004 ns (``m_axis_tdata[0]`` setup)
     - -0.298 ns, -0.126 ns
   * - Outputs
     - Without derates on it
     - +0.294 ns, +0.125 ns (``s_axis_tready``, ``hrdata[27]``)
     - -0.011 ns, -0.003 ns

The setup and hold arcs follow the netlist with the block's derates and miss it by
up to 0.504 ns without them, so they carry the derates. The delay arcs follow the
netlist without derates on the block, so they carry none. The integration notes are
right, and timed that way the model is within 0.094 ns of the netlist at every pin.
Without the chip's derates on the block, the outputs read up to 0.294 ns optimistic.

.. code-block:: text

   PASS: slow_1p08V_125C the model with the chip's derates differs from the block's netlist by up to 0.094 ns, limit 0.150 ns
   PASS: fast_1p32V_m40C the model with the chip's derates differs from the block's netlist by up to 0.066 ns, limit 0.150 ns

Supply straps and feed points
-----------------------------

.. code-block:: text

   Check: VDD straps on TopMetal2 centred at y = -148.40 100.00 500.00 900.00 1300.00 1700.00 um from the block's origin
   Check: VSS straps on TopMetal2 centred at y = -100.00 300.00 700.00 1100.00 1500.00 1900.00 um from the block's origin
   PASS: 192 crossings of like nets, 192 with TopVia2 cuts
   Check: VDD straps, longest stretch 314.3 um from a crossing at x=992.88 (11.12 to 1614.28 um, 4 crossings)
   Check: VSS straps, longest stretch 289.3 um from a crossing at x=2542.68 (10.71 to 811.06 um, 2 crossings)
   PASS: 190 of 190 feed points lie on the centre line of a crossing with cuts

Every one of the 94 VDD and 96 VSS feed points of the block's IR analysis lies on
the centre line of a like-net crossing with ten TopVia2 cuts. Over the east part only
the straps at 100 and 500 um (VDD) and 300 and 700 um (VSS) cross the block's straps,
which end at 811 um. The two crossings beyond the feed points join the VDD strap at
100 um, with four cuts each, to two pieces of the short VDD column at x = 489.38 um,
which runs from 11.12 to 280.35 um and which the analysis does not feed. Below the
block the grid generator adds a VDD strap at -148.4 um next to the VSS strap at
-100 um.

Mismatches
----------

.. list-table::
   :header-rows: 1

   * - Mismatch
     - Cause
   * - Hold at the block's outputs up to 0.143 ns (decoded stream), 0.259 ns
       (AHB-Lite) and 0.365 ns (scan) below the block's own figure at the same pin
     - The block's output budgets leave out the spread between a late capture clock
       and an early launch clock, which the chip's hold check counts
   * - The integration notes give both nets' feed heights as 200, 600, 1,000 and
       1,400 um, and the IR analysis feeds VDD at 100 + 400k um and VSS at
       300 + 400k um
     - The notes were not updated with the sign-off configuration. The trial follows
       the analysis
   * - The integration notes' mean clock arrivals at the block's registers (slow and
       fast, clk 2.895 and 1.216 ns, hclk 2.634 and 1.155 ns) and extra VDD shapes (at
       x = 24.26 and 489.38 um) differ from the r18 views (clk 3.426 and 1.366 ns,
       hclk 3.565 and 1.599 ns in the chip constraints, and one VDD column at
       x = 489.38 um from 11.12 to 280.35 um)
     - The notes give the r13 layout's figures
   * - The model misses the netlist by up to 0.094 ns at ``hwdata[28]``, within the
       0.15 ns tolerance
     - Not found. The views' own check has its largest difference at the same pin
   * - No chip cell can stand in the notch
     - The detailed placer takes the block's bounding box as occupied (as in r17)
   * - A VDD strap 48 um below the lowest VSS strap, below the block
     - The grid generator's pattern at the core edge, not investigated. The block's
       straps are not affected

Checks seen to fail
-------------------

The checks changed or added here were each run once on a bad input, by hand, in a
folder of their own:

- A copy of the layout script with the strap heights moved up by 3 um gave
  ``FAIL: 0 of 190 feed points lie on the centre line of a crossing with cuts``, each
  feed point ``on a crossing, 3.000 um off the strap's centre line``. The check of
  r17 would have passed it, since each point still lay on a crossing.
- The netlist timing at the slow corner, given the model session's pin figures with
  those timed without the chip's derates in place of those with them, gave
  ``FAIL: slow_1p08V_125C the model with the chip's derates differs from the block's
  netlist by up to 0.294 ns, limit 0.150 ns``.
- The same timing on a copy of the views whose slow SPEF holds one net gave ``FAIL:
  43872 drivers without full parasitics, 43729 of them with loads``, three negative
  hold slacks and a model difference of 3.456 ns.

The other checks are unchanged from r17 and were not run on a bad input again.

Not checked
-----------

The GDS view is not used, so there is no merged GDS, no DRC by the kit's deck and no
LVS of the chip. The chip's grid has no IR analysis, and the trial does not say
whether the block's IR drop holds with these feed points. No macro stands in the
notch. Both corners see the same chip wires, from the kit's one set of extraction
rules, with the block's own SPEF at each corner. The scan shift mode and the typical
corner are not timed, and the chip had no timing repair. A block figure is the worst
of the sign-off's per-endpoint worst paths that start or end at the interface's
ports, so a port whose paths are never an endpoint's worst has no figure of its own.
