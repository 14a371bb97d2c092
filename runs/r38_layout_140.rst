r38: the layout at 7.142 ns
===========================

This run builds the layout with the clk period at 7.142 ns (commit 6abf9c8) and
closes the global route at the notch's inner corner (commits 666404e and 2bae97b). It
takes the first two means that run r37 ranks: repair at the new period, and the
placement around the long cones, here the cells at the corner that all wires between
the two parts of the L pass. Every stage ran with ``make eco THREADS=8``; the
variants below ran from synthesis to the global route in build folders of their own on
4 threads, which gave the same placement as 8 (the same repair figures, cell for cell).

Repair at the new period
------------------------

Synthesis with the 7.142 ns constraints gave 31,304 cells, 99 fewer than release 1.2's
netlist, and estimated the period missed by 0.02 ns before layout. The timing repair
after the clock tree then met setup on the placed wires:

.. code-block:: text

   Iter   | Removed | Resized | Inserted | ... |    WNS   |    TNS     |  Viol
       0 |       0 |       0 |        0 | ... |   -2.355 |     -584.5 |    758
   final |    1394 |    3242 |      845 | ... |    0.028 |        0.0 |      0

So every failing class of r37 (stage 2, the iteration status, the code memory address
and the branch metrics) was met by sizing and buffering alone. The first layout did
not reach detailed routing, though:

.. code-block:: text

   Global route check: 223 tracks of overflow on 162 gcell edges after the incremental routes
   [INFO GRT-9010] 184 gcell edges exceed the adjusted capacity by 204 tracks; all have free tracks.
   [ERROR FLW-0932] Global route check: 204 tracks of overflow left on 153 gcell edges

Cause
-----

The overflow lay in the column between ``u_bank1`` and the notch edge, from 50 um
below the inner corner to 100 um above it, 168 of the 204 tracks vertical, almost all
on Metal2 (166), while Metal4 was 23% used. Release 1.2's layout had none there. The
nets that crossed the overflowing edges were mostly repair buffers (697 of the edge
crossings), the code access unit's buses to the code memories, the edge fetch's nets
and the symbol stream inputs. In the box from x = 850 to 1,040 um and y = 700 to
1,100 um the new layout held 1,011 cells against 801 in release 1.2's: 617 repair
buffers against 379 and 193 rebuffer cells against 120, most of them on the edge
fetch's nets. In r37's classes these are the SRAM inputs of the code memories (the
edge fetch and the code access unit) and the intake with its ``s_axis_*`` inputs. The
repair for 7.142 ns buffered the long nets through the corner, and the corner had no
room to spare (the README's open items since release 1.1 note the
small margin there).

Changes tried
-------------

Each row is a complete run from synthesis to the global route check. The setup figure
is the repair's own, on placed wires after the clock tree. Rows a to d keep the
placement of the row "Metal2 at 50%, zone 250 um wide" and change only the global
route's layer settings.

.. list-table::
   :header-rows: 1

   * - Change
     - Setup after the tree
     - Overflow after the route
   * - none (7.142 ns)
     - +0.028 ns
     - 204 tracks
   * - corner zone at 20% density
     - +0.147 ns
     - 191
   * - corner zone 250 um wide (150)
     - +0.210 ns
     - 115
   * - Metal2 at 55% for the placer and route
     - -0.065 ns
     - 194
   * - Metal2 at 50%
     - +0.169 ns
     - 107
   * - Metal2 at 50%, zone 250 um wide
     - +0.210 ns
     - 31
   * - same, Metal3 at 40%
     - +0.210 ns
     - 51
   * - same, Metal4 at 5%
     - +0.210 ns
     - 294
   * - no timing-driven placement
     - +0.314 ns
     - 178
   * - code access unit held beside the code memories
     - +0.025 ns
     - 645
   * - intake beat registers held at their pins (fence)
     - detailed placement failed
     -
   * - upper banks 20 um further west
     - +0.079 ns
     - 405
   * - upper banks 20 um west and 12.4 um closer, u_trace 60 um below the notch, Metal2 50%
     - -0.535 ns
     - 19
   * - same with a 30% zone under the notch edge east of the corner
     - +0.067 ns
     - 4
   * - a: Metal2 50% and zone 250 um wide, route at 45/40/10/5%
     - +0.210 ns
     - 19
   * - b: route at 40/35/10/5%
     - +0.210 ns
     - 8
   * - c: route at 40/30/10/0%
     - +0.210 ns
     - 3
   * - d: route at 35/30/5/0%
     - +0.210 ns
     - 0
   * - clk at 7.4 ns, release 1.2's floorplan settings
     - +0.419 ns
     - 70

Holding the code access unit beside the code memories tripled the overflow, since its
fabric side then crossed the corner. The fence for the intake's beat registers left
them unplaced. Moving the macros eased the column but sent the overflow to the strip
above ``u_trace`` under the notch edge, and it cost setup. The global router's result
moves by tens of tracks with any change of its layer settings, even on the same
placement (31, 51 and 294 tracks in three rows), so only changes that also cleared
detailed routing were kept.

The kept change is row d with the placement of the row "Metal2 at 50%, zone 250 um
wide": the placer estimates routing with 50% of Metal2 held back (60% before), the
corner's 30% zone reaches 250 um west of the notch edge (150 before), and the global
route itself holds back 35%, 30%, 5% and 0% of Metal2 to Metal5
(``flow/global_route_layers.tcl``). No macro moved, and no pin.

Result
------

.. code-block:: text

   Global route check: 0 tracks of overflow on 0 gcell edges after the incremental routes
   [INFO DRT-0199]   Number of violations = 90.
   ECO: after, func, slow: hold WNS 0.172 ns, TNS 0.000 ns; setup WNS 0.370 ns
   ECO: after, func, fast: hold WNS 0.050 ns, TNS 0.000 ns; setup WNS 2.190 ns
   ECO: after, shift, slow: hold WNS 0.237 ns, TNS 0.000 ns; setup WNS 17.753 ns
   ECO: after, shift, fast: hold WNS 0.050 ns, TNS 0.000 ns; setup WNS 18.777 ns

The 90 router markers are the 45 notch-edge pin shorts against the router's own
obstruction of the bounding box outside the L, each listed twice, as in every release
(run r34). Detailed routing took under a minute.

The sign-off command then read the layout in a run with its own ``--out`` (``--only
slack,clocks,electrical,power,sdc,constrained,exceptions,routing``), and the stage
balance and fanout checks ran on the routed database:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 122 s
   PASS  slack        42 of 42 items passed, 123 s
   PASS  power        4 of 4 items passed, 247 s
   PASS  clocks       16 of 16 items passed, 286 s
   PASS  routing      6 of 6 items passed, 1568 s
   setup_slack_func_slow_1p08V_125C_ns=0.372395 setup_slack_func_typ_1p20V_25C_ns=1.749843
     setup_slack_func_fast_1p32V_m40C_ns=2.189535 hold_slack_ns=0.052562
   output_hold/func/fast_1p32V_m40C: 0.19068 ns, u_output_stream.m_axis_tdata[7] to m_axis_tdata[7]
   power_mw=21.7346 clock_power_mw=5.2294 sequential_power_mw=10.1548 macro_power_mw=3.5114
   clock_skew_ns=0.27054 port_skew_ns=0.11425
   Spread: 0.822 ns, from stage 4 (6.327 ns) to stage 3 (7.149 ns), limit 2.143 ns
   Register fanout: 4464 registers, worst 24 loads, 0 over the limit of 24

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's layout at 7.142 ns (r37)
     - This layout
   * - Setup slack, slow, typical, fast
     - -0.437, +1.612, +2.106 ns
     - +0.372, +1.750, +2.190 ns
   * - Failing endpoints, slow
     - 21 (total -6.687 ns)
     - 0
   * - Hold slack, worst
     - +0.050 ns
     - +0.053 ns
   * - Power on the workload at 7.142 ns
     - 21.52 mW
     - 21.73 mW
   * - Stage spread (limit 2.143 ns)
     - 1.941 ns
     - 0.822 ns
   * - Global-route overflow
     - 0 (release 1.2's flow)
     - 0
   * - Wire length
     - 2,794,249 um
     - 2,790,009 um

The SRAM clock advance stayed at the flow's least of 1 ns: the tree step added one
delay cell at the register tree's root (``sg13g2_dlygate4sd1_1``) and every memory
reads an advance of 1.008 to 1.022 ns at the slow corner in the flow's report. The
means that r37 ranked third and fourth, the advance and a stage rebalance, were not
needed. No RTL changed, so the testbench, the equivalence checks and the gating proof
against release 1.0 (``make gating_proof``: GATING PROOF PASS, 15 of 15 units and
properties) hold as before.

What was not run here: the DRC and LVS decks, the IR analysis, the mutants and the
netlist simulations. The release run r39 runs them on the same layout.
