r18: fixed outline, and global routing without overflow
=========================================================

The outline and the pins were fixed first (commits ed8cf4b and 2c88121): the die
polygon, its notch and the three pin rows are numbers in ``flow/floorplan.tcl`` and
``flow/pins.tcl``, equal to those that r12 and r13 placed. ``make check_floorplan``
holds the die polygon to them and every pin to ``tests/floorplan/pin_positions.tsv``,
a table generated from r13's routed DEF. ``make check_floorplan_faults`` moves
``s_axis_tdata[31]`` up its edge by one pitch, where the edge check still passes it,
and the check fails with ``pins away from their fixed position: 2`` (the other is
``clk``, moved to the west edge).

Then global routing was brought to zero overflow. Each attempt below ran ``make grt``
from synthesis in a build folder of its own and was judged at global route, with the
overflow left after the flow's incremental routes and the worst setup slack there.
Runs with the same settings repeat exactly, also at 6 and 8 threads.

Cause
-----

r13's global route left 1,491 tracks of overflow, 1,371 of them in the column between
``u_bank1`` and the notch edge (``r18_congestion_before.png``, the flow's own
congestion report drawn over its placement). The banks block Metal2 and Metal4, so
every wire between the part north of the upper bank row and the rest of the block
passes through one of three gaps: 50 um at the west edge, 57.4 um between the banks
and 118 um between ``u_bank1`` and the notch edge. The last is the nearest to
everything in the east, and the symbol stream pins and the intake sit in it as well.

Counted on the placed layouts, about 300 nets ran between the north-west part and
the rest in r13: the code memories' buses towards the edge fetch, and 109 to 143
nets of the code port between the control unit in the south-east and the code
memories' side. The placer had spread the edge fetch over the north-west part, the
lane channel and the south-east corner (372, 163 and 187 of its registers with the
RTL of commit d663e24), and filled the empty north-west part with gates of other
units.

Attempts
--------

The first ten ran on r13's RTL (commit cedf85f), the rest on the RTL with the kept
schedule pre-scan (commit d663e24). "Region" is a placement region with the units'
registers and every gate whose loads all lie in it; "lanes west" is the lane
channel's west half.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against r13's floorplan
     - Overflow (tracks)
     - Setup at global route (ns)
   * - v1
     - region between and beside the code memories: edge fetch, code access, code
       memories' registers
     - 3,503
     -
   * - v2
     - region between the code memories: edge fetch and code memories' registers
     - 2,760
     -
   * - v3
     - as v2, region also beside them
     - 4,904
     -
   * - v4
     - region in the lane channel's west half: edge fetch and code memories' registers
     - 489
     - +0.27
   * - v5
     - upper bank row 30 um further west
     - 586
     - +0.48
   * - v6, v7
     - v4 with the upper bank row 20 or 35 um further east
     - 2,167, 2,062
     -
   * - v8
     - code memories' registers alone north of the upper bank row (exclusive), edge
       fetch in the lanes' west half
     - 12,141
     -
   * - v9
     - edge fetch and code memories' registers alone north of the upper bank row
     - 81,565
     -
   * - C
     - none (new RTL)
     - 77
     - +0.61
   * - A
     - v4's region
     - 250
     - +0.71
   * - D
     - upper bank row 30 um further west
     - 7
     - +0.87
   * - E, H, I
     - D with region adjustments for Metal2 and Metal3 in the macro halos, I also
       with the upper banks 45 um apart and ``u_trace`` 60 um from the notch
     - 18, 90, 307
     - +0.75, +0.82, +0.06
   * - F, K, K2
     - regions in the lanes' west half with the code access added, with or without
       the upper row's shift
     - 1,564, 551, 1,300
     - -0.30, +0.16, +0.46
   * - M1, M3
     - D with ``u_trace`` 60 um from the notch, or the upper banks 45 um apart
     - 1,679, 6
     - +0.17, +0.77
   * - M2
     - D with the notch-corner screen at 30% instead of 40%
     - 0 after the first route, 1 after the incremental routes
     - +0.28
   * - N1
     - M2 with a second 30% screen under the notch's bottom edge
     - 104
     - +0.34
   * - N4
     - M2 without timing repair at global routing
     - 0
     - +0.44

Every region made the overflow worse or moved it. A region for the edge fetch next to
the code memories adds the code port and the lane streams to the crossing, and one in
the lanes' west half sends the code buses through the west gap, which then overflows.
An exclusive region emptied the north-west part of other logic but pushed the rest
into the gaps. The region adjustments meant to give the router Metal2 and Metal3 in
the macro halos lowered the capacity instead (the total resource fell from 1,502,680
to 1,484,515 tracks), so they were dropped. The free placement with the upper bank
row shifted west (D) was the best starting point.

In M2 the first route ended without overflow and one track was left after the
incremental routes that follow the repair at global routing; five more rounds of
rerouting left it. Those routes come after the flow's hold repair on estimated wires,
whose buffers were the new cells there. The hold ECO repairs on the extracted routed
layout with sign-off's parasitics (r14), so the flow now skips the repair at global
routing (N4).

Fix
---

- The upper bank row stands 20 um from the core's west edge instead of 50 um, so the
  column between ``u_bank1`` and the notch edge is 147 um wide instead of 118 um. The
  lower row keeps its place, and no pin moved.
- The cell density beside the notch's inner corner is at most 30% (40% before).
- Timing is not repaired at global routing (``SKIP_INCREMENTAL_REPAIR = 1``).
- ``flow/global_route_check.tcl`` runs after global routing. When the flow's last
  incremental route leaves overflow, it reroutes the nets around it in up to five
  rounds, and it stops the flow before detailed routing if any overflow is left. It
  was seen to stop M2 (``FLW-0932``, 1 track on 1 gcell edge) and every later run that
  left overflow.
- The hold ECO's shift pass had padded the AHB-Lite capture registers' data pins,
  which put func setup at -0.606 ns without the repair at global routing. It now puts
  delay cells right after each clk register whose path into an hclk register fails
  hold in shift mode (188 cells before 70 loads), so that the functional input paths
  keep their slack (commit e594739).

The placement regions' script was removed again (commit 40b1de1). It stands at commit
684f6c2 for the runs above.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - N4 (commit e594739 with RTL d663e24)
   * - Global route overflow
     - 1,491 tracks after the first route, 1,539 after the incremental routes
     - 0
   * - Wire length at global route
     - 3,654,172 um
     - 3,585,180 um
   * - Placed density: lane, edge-fetch, Viterbi channel
     - 48.4%, 5.9%, 49.5%
     - 48.8%, 5.5%, 50.2%
   * - Placed utilization over the L
     - 57.9%
     - 58.0%
   * - Setup after the ECO (sign-off slack check)
     - +0.864 ns
     - +0.509 ns
   * - Hold after the ECO (sign-off slack check)
     - +0.016 ns
     - +0.088 ns

``r18_congestion_after.png`` draws N4's placement with OpenROAD's own global route
of its DEF for the usage (the flow's router wrote no congestion report, having no
overflow). The column beside ``u_bank1`` runs at 85 to 95% and nowhere overflows.

Not checked
-----------

The edge-fetch channel between the code memories still holds almost no logic; the
plan's intent to place the edge fetch there was tried (v1 to v3) and given up for the
reasons above. The congestion picture's usage comes from OpenROAD's router, which
counts about 20% less Metal5 capacity than the flow's.
