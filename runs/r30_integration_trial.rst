r30: integration trial of release 1.1's views
=============================================

``make integration_trial THREADS=8`` placed the hand-off views of the gated layout in
the stand-in chip of r17 and r22 and compared what the chip sees with the block's own
sign-off timing. The trial scripts are those of r22, unchanged since release 1.0. The
first trial failed on one hold check at the AHB-Lite outputs. The hold ECO then gave
the output ports a margin of their own (commit 208ccb7), the views were rebuilt
(commit 9facd8a), and the second trial passed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Views
     - Block's sign-off timing
     - Result
   * - First
     - Gated layout, views of commit 78ba995 (39,138 instances)
     - The sign-off run of r28 (39,138 instances too, without the decap)
     - FAIL, AHB-Lite hold -0.016 ns at ``hrdata[3]``, fast corner
   * - Second
     - Layout with the output margin, views equal to those committed at 9facd8a
       (39,161 instances)
     - Slack, electrical, parasitics and clocks of the same layout, all passed
     - PASS, 135 s

The views under trial were the built ones, which equal the committed LEF, timing
models, constraints and pin list byte for byte, and also hold the netlist and SPEF
that the netlist timing reads.

First trial
-----------

Every layout and supply check passed, and every interface but one had positive slack
at both corners. At the fast corner the chip read negative hold at ``hrdata[3]``, with
the model and with the block's netlist alike:

.. code-block:: text

   Timing: fast_1p32V_m40C AHB-Lite        hold    -0.016 hrdata[3]            0.051 hrdata[3]           -0.075 hrdata[29]
   FAIL: AHB-Lite hold slack at the block's pin hrdata[3] is -0.016024 ns
   Flat: fast_1p32V_m40C AHB-Lite        hold    -0.015 hrdata[3]            +0.051 hwdata[30]
   FAIL: AHB-Lite hold slack through the block's pin hrdata[3] is -0.014533 ns with the block's netlist

The block had +0.051 ns at that pin, its worst output hold, and the chip took 0.067 ns
of it. Timed without the chip's derates on the block the same pin read +0.055 ns, so
the loss is the derates. The chip derates the block's clock tree and clock-to-output
path early and its own capture clock late, and the block's minimum output budget
leaves that spread out (the mechanism that r22 found at the outputs of release 1.0).

Release 1.0 did not fail on it because its AHB-Lite outputs held 0.114 ns or more at
the fast corner. The gated layout has a tree of 9 levels in place of up to 35, and its
hold ECO pads every endpoint, the outputs included, only up to its margin of 0.05 ns.
``hrdata[3]`` was left at 0.051 ns, which is less than the chip's derates take.

Fix
---

The hold ECO now pads paths that end at an output port to 0.15 ns and every other
endpoint to 0.05 ns, as before (commit 208ccb7). The largest loss at an output in
either trial is 0.095 ns at the fast corner, which 0.15 ns covers with room. At the
slow corner the losses reach 0.216 ns, but the outputs hold 0.57 ns or more there.
The functional pass found 94 endpoints under their margin, against 74 before, and the
netlist gained 23 cells. The views were then rebuilt and checked (commit 9facd8a).

.. code-block:: text

   ECO: round 1, 94 endpoints under their hold margin (0.05 ns, 0.15 ns at outputs)
   ECO: round 2, 0 endpoints under their hold margin (0.05 ns, 0.15 ns at outputs)

The sign-off's slack, electrical, parasitics and clocks checks on the new layout
passed (setup +1.116 ns, hold +0.050 ns, both as before). The worst output hold at the
fast corner rose from +0.051 ns (``hrdata[3]``) to +0.148 ns (``hrdata[8]``), 0.002 ns
under the ECO's margin.

Second trial
------------

.. code-block:: text

   [INFO GRT-9038] Overflow: 72 tracks on 72 gcell edges, 0 edges short of tracks.
   [INFO GRT-0015] Inserted 6 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   PASS: 190 block pins connected
   PASS: 432 chip cells, 0 in the L, 0 in the notch
   PASS: 7411 signal wire shapes and the grid: 0 inside the block's obstructions
   PASS: 190 of 190 feed points lie on the centre line of a crossing with cuts
   Check: 109 of 109 block inputs carry a gate area and 77 of 77 outputs a diffusion area; without: none
   PASS: 0 antenna violations on the chip's nets
   Timing: fast_1p32V_m40C AHB-Lite        hold     0.078 hrdata[13]           0.061 hwdata[15]          -0.075 hrdata[29]
   PASS: slow_1p08V_125C the model with the chip's derates differs from the block's netlist by up to 0.083 ns, limit 0.150 ns
   PASS: fast_1p32V_m40C the model with the chip's derates differs from the block's netlist by up to 0.064 ns, limit 0.150 ns
   Trial: PASS

Global routing ended with 72 tracks of overflow (36 in r22), which detailed routing
cleared. The supply straps, crossings and feed points are those of r22. At the fast
corner ``hrdata[3]`` now reads +0.185 ns, and the worst AHB-Lite hold is +0.078 ns at
``hrdata[13]``. No chip slack is negative.

Port slacks
-----------

Each figure is the worst slack at the interface's pins. The chip is timed with the
model and the chip's derates on the block's instance, and again with the block's
netlist and SPEF. The block figure is its own sign-off's, and the least change is the
smallest difference from the block's figure to the model's at one pin. Release 1.0's
figures are those of r22.

.. list-table:: Slow corner (1.08 V, 125 C)
   :header-rows: 1

   * - Interface, check
     - Block, 1.0
     - Block, 1.1
     - Chip model, 1.0
     - Chip model, 1.1
     - Chip netlist, 1.1
     - Least change, 1.1
   * - Symbol stream, setup
     - 2.107 ns
     - 2.934 ns
     - 4.753 ns
     - 5.393 ns
     - 5.378 ns
     - +2.167 ns
   * - Symbol stream, hold
     - 0.488 ns
     - 0.291 ns
     - 0.814 ns
     - 0.640 ns
     - 0.657 ns
     - +0.299 ns
   * - Decoded stream, setup
     - 1.492 ns
     - 2.179 ns
     - 4.923 ns
     - 5.307 ns
     - 5.296 ns
     - +3.000 ns
   * - Decoded stream, hold
     - 0.579 ns
     - 0.423 ns
     - 0.490 ns
     - 0.411 ns
     - 0.397 ns
     - -0.216 ns
   * - AHB-Lite, setup
     - 0.509 ns
     - 2.217 ns
     - 8.291 ns
     - 9.885 ns
     - 9.889 ns
     - +6.295 ns
   * - AHB-Lite, hold
     - 1.100 ns
     - 0.907 ns
     - 0.889 ns
     - 1.130 ns
     - 1.130 ns
     - -0.115 ns
   * - Reset, setup
     - 2.435 ns
     - 3.941 ns
     - 7.047 ns
     - 7.290 ns
     - 7.275 ns
     - +3.349 ns
   * - Reset, hold
     - 1.170 ns
     - 1.077 ns
     - 1.417 ns
     - 1.357 ns
     - 1.357 ns
     - +0.280 ns
   * - Scan, setup
     - 3.777 ns
     - 3.827 ns
     - 5.297 ns
     - 5.503 ns
     - 5.523 ns
     - +1.133 ns
   * - Scan, hold
     - 0.494 ns
     - 0.206 ns
     - 0.707 ns
     - 0.513 ns
     - 0.492 ns
     - -0.140 ns

.. list-table:: Fast corner (1.32 V, -40 C)
   :header-rows: 1

   * - Interface, check
     - Block, 1.0
     - Block, 1.1
     - Chip model, 1.0
     - Chip model, 1.1
     - Chip netlist, 1.1
     - Least change, 1.1
   * - Symbol stream, setup
     - 3.794 ns
     - 4.119 ns
     - 6.931 ns
     - 7.203 ns
     - 7.195 ns
     - +2.737 ns
   * - Symbol stream, hold
     - 0.181 ns
     - 0.080 ns
     - 0.374 ns
     - 0.211 ns
     - 0.220 ns
     - +0.094 ns
   * - Decoded stream, setup
     - 3.465 ns
     - 3.659 ns
     - 7.109 ns
     - 7.274 ns
     - 7.267 ns
     - +3.545 ns
   * - Decoded stream, hold
     - 0.167 ns
     - 0.135 ns
     - 0.095 ns
     - 0.134 ns
     - 0.125 ns
     - -0.095 ns
   * - AHB-Lite, setup
     - 4.983 ns
     - 5.763 ns
     - 13.190 ns
     - 13.802 ns
     - 13.803 ns
     - +7.598 ns
   * - AHB-Lite, hold
     - 0.114 ns
     - 0.061 ns
     - 0.115 ns
     - 0.078 ns
     - 0.079 ns
     - -0.075 ns
   * - Reset, setup
     - 4.890 ns
     - 5.452 ns
     - 7.803 ns
     - 7.937 ns
     - 7.929 ns
     - +2.485 ns
   * - Reset, hold
     - 0.128 ns
     - 0.088 ns
     - 0.132 ns
     - 0.222 ns
     - 0.222 ns
     - +0.134 ns
   * - Scan, setup
     - 5.392 ns
     - 5.437 ns
     - 7.341 ns
     - 7.423 ns
     - 7.431 ns
     - +1.805 ns
   * - Scan, hold
     - 0.152 ns
     - 0.050 ns
     - 0.132 ns
     - 0.147 ns
     - 0.136 ns
     - -0.066 ns

The negative changes are hold checks at the block's outputs (``m_axis_tdata[23]``,
``hrdata[29]`` and ``scan_out[0]`` at the slow corner, ``m_axis_tdata[17]``,
``hrdata[29]`` and ``scan_out[1]`` at the fast corner). Without the chip's derates on
the block they shrink to -0.082, +0.090 and -0.005 ns (slow) and -0.039, +0.004 and
-0.010 ns (fast). The block's setup slacks grew with the shorter tree, and its hold
slacks at the inputs fell, since the hold ECO now pads them to 0.05 ns where release
1.0's tree left more.

The stand-in registers see clk 0.093 ns before and hclk 0.032 ns after the block's
mean register arrival at the slow corner, and clk 0.026 ns before and hclk 0.038 ns
after it at the fast corner. The block's clock pins are reached at 3.518 ns (clk) and
0.500 ns (hclk) at the slow corner, and its registers 2.012 and 2.108 ns later.

Model against netlist
---------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Model timed
     - Against the netlist with derates, slow and fast
     - Against the netlist without derates on the block, slow and fast
   * - Inputs
     - With or without the chip's derates on it
     - -0.083 ns, -0.064 ns (``hwdata[30]`` setup)
     - -0.380 ns, -0.149 ns (``hresetn`` setup)
   * - Outputs
     - With the chip's derates on it
     - -0.054 ns, -0.020 ns (``m_axis_tdata[24]`` setup)
     - -0.234 ns, -0.089 ns (``scan_out[7]`` setup)
   * - Outputs
     - Without derates on it
     - +0.222 ns (``scan_out[7]`` hold), +0.086 ns (``hresp`` setup)
     - -0.051 ns, -0.019 ns (``m_axis_tdata[24]`` setup)

The models behave as in r22. The setup and hold arcs carry the block's derates and
the delay arcs none, and with the chip's derates on the block's instance the model
is within 0.083 ns of the netlist at every pin (0.094 ns in r22).

Mismatches
----------

.. list-table::
   :header-rows: 1

   * - Mismatch
     - Cause
   * - First trial, AHB-Lite hold -0.016 ns at ``hrdata[3]`` (fast) where the block had
       +0.051 ns
     - The chip's derates take 0.067 ns at that pin, and the hold ECO padded outputs
       only to 0.05 ns. Fixed by the output margin of 0.15 ns (commit 208ccb7)
   * - Hold at the block's outputs up to 0.216 ns (decoded stream), 0.115 ns
       (AHB-Lite) and 0.140 ns (scan) below the block's own figure
     - As in r22, the block's output budgets leave out the spread between a late
       capture clock and an early launch clock
   * - Global-route overflow of 72 tracks against 36 in r22
     - Not investigated. Detailed routing ended with 0 violations
   * - The block's worst output hold at the fast corner is 0.148 ns, under the ECO's
       margin of 0.15 ns
     - Not investigated. The ECO times the layout with its own extraction and the
       sign-off with its own

Not checked
-----------

As in r22, the GDS view is not used, so there is no merged GDS, no DRC by the kit's
deck and no LVS of the chip. The chip's grid has no IR analysis. No macro stands in
the notch. Both corners see the same chip wires, with the block's own SPEF at each
corner. The scan shift mode and the typical corner are not timed, and the chip had no
timing repair. No check of the trial was run again on a bad input, since the trial
scripts did not change, but the first trial saw the hold check fail on a real fault.
The block's timing figures come from the slack, electrical, parasitics and clocks
checks alone. The whole sign-off of the same layout is run r29, which passed every
check.
